module drnea_stream_out (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         rst_n_clear,

  input  logic         out_ready,
  output logic         out_valid,
  output logic [127:0] out_data,

  input  logic         done_valid,
  input  logic         done_ctx,
  input  logic [4:0]   done_links,
  input  logic [4:0]   done_col0,
  input  logic [3:0]   done_ncols,
  input  logic [2:0]   done_reason,
  input  logic         done_ovf,
  input  logic         done_sat,
  input  logic [15:0]  done_tag,
  output logic         done_ready,

  output logic         busy,
  output logic [1:0]   ctx_in_use,

  output logic         rm0_rd_en,
  output logic [6:0]   rm0_rd_addr,
  input  logic [63:0]  rm0_rd_data,
  output logic         rm1_rd_en,
  output logic [6:0]   rm1_rd_addr,
  input  logic [63:0]  rm1_rd_data,

  output logic         ev_pass_sent
);

  localparam logic [3:0] TYPE_RESULT = 4'd3;

  // done record
  logic        held;
  logic        rec_ctx;
  logic [4:0]  rec_links;
  logic [4:0]  rec_col0;
  logic [3:0]  rec_ncols;
  logic [2:0]  rec_reason;
  logic        rec_ovf;
  logic        rec_sat;
  logic [15:0] rec_tag;
  logic        take_record;
  logic        message_end;

  assign done_ready = !held;
  assign take_record = done_valid && !held;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held <= 1'b0;
      rec_ctx <= 1'b0;
    end else if (take_record) begin
      held <= 1'b1;
      rec_ctx <= done_ctx;
    end else if (message_end) begin
      held <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (take_record) begin
      rec_links <= done_links;
      rec_col0 <= done_col0;
      rec_ncols <= done_ncols;
      rec_reason <= done_reason;
      rec_ovf <= done_ovf;
      rec_sat <= done_sat;
      rec_tag <= done_tag;
    end
  end

  assign busy = held;
  assign ctx_in_use = held ? (rec_ctx ? 2'b10 : 2'b01) : 2'b00;

  // issue: the header, then one read of both result memories for each beat
  logic       header_due;
  logic       reading;
  logic [6:0] read_addr;
  logic [6:0] read_last;
  logic       issue;
  logic       issue_header;
  logic       issue_read;
  logic       issue_last;
  logic [1:0] fifo_count;
  logic       in_flight;

  assign issue = (header_due || reading) && (({1'b0, fifo_count} + {2'b00, in_flight}) < 3'd3);
  assign issue_header = issue && header_due;
  assign issue_read = issue && !header_due;
  assign issue_last = issue_read && read_addr == read_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      header_due <= 1'b0;
      reading <= 1'b0;
      read_addr <= '0;
    end else if (take_record) begin
      header_due <= 1'b1;
      reading <= 1'b0;
      read_addr <= '0;
    end else if (issue_header) begin
      header_due <= 1'b0;
      reading <= rec_reason == 3'd0;
    end else if (issue_read) begin
      reading <= !issue_last;
      read_addr <= read_addr + 7'd1;
    end
  end

  // five words a link, so the last word is 5 * links - 1
  always_ff @(posedge clk) begin
    if (take_record) begin
      read_last <= {done_links, 2'b00} + {2'b00, done_links} - 7'd1;
    end
  end

  assign rm0_rd_en = issue_read;
  assign rm0_rd_addr = read_addr;
  assign rm1_rd_en = issue_read;
  assign rm1_rd_addr = read_addr;

  // beat formed in the cycle after issue, when the read data is out
  logic         beat_valid;
  logic         beat_is_header;
  logic         beat_ends;
  logic         beat_pass_end;
  logic [127:0] header_beat;
  logic [127:0] beat_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_flight <= 1'b0;
      beat_is_header <= 1'b0;
      beat_ends <= 1'b0;
      beat_pass_end <= 1'b0;
    end else begin
      in_flight <= issue;
      beat_is_header <= issue_header;
      beat_ends <= issue_last || (issue_header && rec_reason != 3'd0);
      beat_pass_end <= issue_last;
    end
  end

  always_comb begin
    header_beat = '0;
    header_beat[127:124] = TYPE_RESULT;
    header_beat[120] = rec_ctx;
    header_beat[116:112] = rec_links;
    header_beat[108:104] = rec_col0;
    header_beat[99:96] = rec_ncols;
    header_beat[50:48] = rec_reason;
    header_beat[41] = rec_ovf;
    header_beat[40] = rec_sat;
    header_beat[15:0] = rec_tag;
  end

  assign beat_valid = in_flight;
  assign beat_data = beat_is_header ? header_beat : {rm1_rd_data, rm0_rd_data};

  // Three-entry output queue, entry 0 drives the port. Issue counts the
  // queue and the beat in flight against three entries, so the port runs a
  // beat every cycle and out_valid never drops under back-pressure.
  logic         entry_valid [3];
  logic [127:0] entry_data [3];
  logic         entry_ends [3];
  logic         entry_pass_end [3];
  logic         pop;
  logic [1:0]   slot;

  assign pop = entry_valid[0] && out_ready;

  always_comb begin
    fifo_count = 2'd0;
    for (int e = 0; e < 3; e++) begin
      fifo_count = fifo_count + {1'b0, entry_valid[e]};
    end
  end

  // slot that the incoming beat goes to after this cycle's pop
  assign slot = pop ? fifo_count - 2'd1 : fifo_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '{default: 1'b0};
      entry_ends <= '{default: 1'b0};
      entry_pass_end <= '{default: 1'b0};
    end else begin
      for (int e = 0; e < 3; e++) begin
        if (beat_valid && slot == 2'(e)) begin
          entry_valid[e] <= 1'b1;
          entry_ends[e] <= beat_ends;
          entry_pass_end[e] <= beat_pass_end;
        end else if (pop) begin
          entry_valid[e] <= (e < 2) ? entry_valid[(e + 1) % 3] : 1'b0;
          entry_ends[e] <= (e < 2) ? entry_ends[(e + 1) % 3] : 1'b0;
          entry_pass_end[e] <= (e < 2) ? entry_pass_end[(e + 1) % 3] : 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < 3; e++) begin
      if (beat_valid && slot == 2'(e)) begin
        entry_data[e] <= beat_data;
      end else if (pop && e < 2) begin
        entry_data[e] <= entry_data[(e + 1) % 3];
      end
    end
  end

  // the reset synchronizer's output falls with the pin and forces the port only
  assign out_valid = entry_valid[0] && rst_n_clear;
  assign out_data = entry_data[0];

  // end of message
  assign message_end = pop && entry_ends[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ev_pass_sent <= 1'b0;
    end else begin
      ev_pass_sent <= pop && entry_pass_end[0];
    end
  end

endmodule
