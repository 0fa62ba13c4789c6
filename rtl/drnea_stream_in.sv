module drnea_stream_in (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         rst_n_clear,

  input  logic         in_valid,
  input  logic [127:0] in_data,
  output logic         in_ready,

  output logic         q_valid,
  output logic         q_ctx,
  output logic [4:0]   q_links,
  output logic [4:0]   q_col0,
  output logic [3:0]   q_ncols,
  output logic [15:0]  q_tag,
  input  logic         q_take,

  input  logic [1:0]   ctx_in_use_other,
  output logic [1:0]   ctx_pending,

  output logic         lm_wr_en,
  output logic         lm_wr_ctx,
  output logic [7:0]   lm_wr_addr,
  output logic [63:0]  lm_wr_data,

  output logic         ev_bad_message,
  output logic         load_waiting
);

  localparam logic [3:0] TYPE_LOAD = 4'd1;
  localparam logic [3:0] TYPE_PASS = 4'd2;

  // in_ready opens on the fourth edge after the reset pin rises
  logic [1:0] start;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start <= '0;
    end else begin
      start <= {start[0], 1'b1};
    end
  end

  // beat register
  logic         beat_valid;
  logic [127:0] beat;
  logic         beat_done;
  logic         ready;
  logic         take_beat;

  assign take_beat = in_valid && ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else if (take_beat) begin
      beat_valid <= 1'b1;
    end else if (beat_done) begin
      beat_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (take_beat) begin
      beat <= in_data;
    end
  end

  // The reset synchronizer's output falls with the pin, without a clock edge, so
  // it closes the port as soon as reset is asserted. Registers take the unforced ready.
  assign in_ready = ready && rst_n_clear;

  // load state
  logic       loading;
  logic       load_ctx;
  logic [7:0] load_addr;
  logic [7:0] load_left;
  logic       high_half;
  logic       ctx_busy;
  logic       header_ctx_busy;
  logic       data_blocked;
  logic       write_word;
  logic       last_word;

  assign ctx_busy = ctx_in_use_other[load_ctx] || ctx_pending[load_ctx];
  assign header_ctx_busy = ctx_in_use_other[beat[120]] || ctx_pending[beat[120]];
  assign load_waiting = data_blocked;
  assign write_word = loading && beat_valid && !ctx_busy;
  assign last_word = load_left == 8'd1;

  // header decode
  logic [3:0] beat_type;
  logic       header;
  logic       load_header;
  logic       pass_header;
  logic       pass_push;

  assign beat_type = beat[127:124];
  assign header = beat_valid && !loading;
  assign load_header = header && beat_type == TYPE_LOAD;
  assign pass_header = header && beat_type == TYPE_PASS;
  assign pass_push = pass_header && !q_valid;

  // no data beat of a load is taken while its context is in use
  assign data_blocked = loading ? ctx_busy : load_header && header_ctx_busy;
  assign ready = start[1] && (!beat_valid || beat_done) && !data_blocked;

  always_comb begin
    beat_done = 1'b0;
    if (header) begin
      beat_done = !pass_header || pass_push;
    end
    if (write_word) begin
      beat_done = high_half || last_word;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      loading <= 1'b0;
      high_half <= 1'b0;
      load_ctx <= 1'b0;
      load_addr <= '0;
      load_left <= '0;
    end else if (load_header) begin
      loading <= 1'b1;
      high_half <= 1'b0;
      load_ctx <= beat[120];
      load_addr <= beat[111:104];
      load_left <= (beat[103:96] == 8'd0) ? 8'd1 : beat[103:96];
    end else if (write_word) begin
      loading <= !last_word;
      high_half <= !high_half && !last_word;
      load_addr <= load_addr + 8'd1;
      load_left <= load_left - 8'd1;
    end
  end

  // link memory write, one cycle after the word is taken
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lm_wr_en <= 1'b0;
    end else begin
      lm_wr_en <= write_word;
    end
  end

  always_ff @(posedge clk) begin
    if (write_word) begin
      lm_wr_ctx <= load_ctx;
      lm_wr_addr <= load_addr;
      lm_wr_data <= high_half ? beat[127:64] : beat[63:0];
    end
  end

  // pass queue
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      q_valid <= 1'b0;
      q_ctx <= 1'b0;
    end else if (pass_push) begin
      q_valid <= 1'b1;
      q_ctx <= beat[120];
    end else if (q_take) begin
      q_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (pass_push) begin
      q_links <= beat[116:112];
      q_col0 <= beat[108:104];
      q_ncols <= beat[99:96];
      q_tag <= beat[15:0];
    end
  end

  assign ctx_pending = q_valid ? (q_ctx ? 2'b10 : 2'b01) : 2'b00;

  // bad message
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ev_bad_message <= 1'b0;
    end else begin
      ev_bad_message <= header && !load_header && !pass_header;
    end
  end

endmodule
