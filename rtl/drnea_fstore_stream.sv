module drnea_fstore_stream (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic [11:0] active,

  input  logic stream_start,
  input  logic [7:0] stream_base,
  input  logic [7:0] stream_second_base,
  input  logic [4:0] stream_words,
  input  logic pop,

  output logic rd_req,
  output logic [7:0] rd_addr,
  input  logic rd_grant,
  input  logic [3*128-1:0] rd_data,

  output logic [11:0] fin_valid,
  output logic [12*24-1:0] fin_data
);

  logic streaming;
  logic [7:0] base;
  logic [7:0] second_base;
  logic [4:0] words;
  logic [4:0] read_word;
  logic [4:0] tuple;
  logic [4:0] tuple_next;
  logic [4:0] low_word_next;
  logic issued;
  logic [1:0] issued_slot;
  logic landing;
  logic [1:0] landing_slot;

  // word that holds the first bit of tuple q: floor(96q / 128)
  function automatic logic [4:0] first_word(input logic [4:0] index);
    return 5'(({2'b00, index} * 7'd3) >> 2);
  endfunction

  // read requests: the window holds four words, so a word is read only when
  // the word four below it is no longer needed by the next pop
  assign tuple_next = tuple + {4'b0000, pop};
  assign low_word_next = first_word(tuple_next);

  // a stream of two records takes words 9 to 17 from the second base
  always_comb begin
    rd_req = 1'b0;
    rd_addr = (read_word < 5'd9) ? base + {3'b000, read_word} : second_base + {3'b000, read_word - 5'd9};
    if (stream_start) begin
      rd_req = 1'b1;
      rd_addr = stream_base;
    end else if (streaming && read_word < words && read_word - low_word_next < 5'd4) begin
      rd_req = 1'b1;
    end
  end

  always_ff @(posedge clk)
    if (!rst_n) begin
      streaming <= 1'b0;
      words <= '0;
      read_word <= '0;
      tuple <= '0;
    end else if (stream_start) begin
      streaming <= 1'b1;
      words <= stream_words;
      read_word <= {4'b0000, rd_grant};
      tuple <= '0;
    end else begin
      if (rd_req && rd_grant)
        read_word <= read_word + 5'd1;
      tuple <= tuple_next;
    end

  always_ff @(posedge clk)
    if (stream_start) begin
      base <= stream_base;
      second_base <= stream_second_base;
    end

  // read pipeline: address register, then memory data; a new stream drops
  // reads of the previous one that are still in flight
  always_ff @(posedge clk)
    if (!rst_n) begin
      issued <= 1'b0;
      landing <= 1'b0;
    end else begin
      issued <= rd_req && rd_grant;
      landing <= issued && !stream_start;
    end

  always_ff @(posedge clk) begin
    issued_slot <= stream_start ? 2'd0 : read_word[1:0];
    landing_slot <= issued_slot;
  end

  // word window, slot = word index modulo 4
  logic [127:0] slot [3][4];

  for (genvar s = 0; s < 4; s++) begin : g_slot
    logic gated_clk;
    drnea_clock_gate u_gate (
      .clk,
      .enable((landing && !stream_start && landing_slot == s) || !rst_n),
      .test_enable(scan_en),
      .gated_clk
    );
    for (genvar k = 0; k < 3; k++) begin : g_memory
      logic [127:0] word;
      always_ff @(posedge gated_clk)
        word <= rd_data[128*k +: 128];
      assign slot[k][s] = word;
    end
  end

  // tuple select and output register; the slot and phase selects are kept
  // one-hot in registers, a copy for each memory, to keep the wide select shallow
  logic [95:0] tuple_data [3];
  logic fin_clk;

  for (genvar k = 0; k < 3; k++) begin : g_select
    logic [3:0] select_a;
    logic [3:0] select_b;
    logic [3:0] select_phase;
    logic [127:0] word_a;
    logic [63:0] word_b;

    always_ff @(posedge clk)
      if (!rst_n || stream_start) begin
        select_a <= 4'b0001;
        select_b <= 4'b0010;
        select_phase <= 4'b0001;
      end else if (pop) begin
        select_phase <= {select_phase[2:0], select_phase[3]};
        if (!select_phase[0]) begin
          select_a <= {select_a[2:0], select_a[3]};
          select_b <= {select_b[2:0], select_b[3]};
        end
      end

    always_comb begin
      word_a = '0;
      word_b = '0;
      for (int i = 0; i < 4; i++) begin
        word_a = word_a | ({128{select_a[i]}} & slot[k][i]);
        word_b = word_b | ({64{select_b[i]}} & slot[k][i][63:0]);
      end
      tuple_data[k] = ({96{select_phase[0]}} & word_a[95:0])
                    | ({96{select_phase[1]}} & {word_b[63:0], word_a[127:96]})
                    | ({96{select_phase[2]}} & {word_b[31:0], word_a[127:64]})
                    | ({96{select_phase[3]}} & word_a[127:32]);
    end

  end

  drnea_clock_gate u_fin_gate (
    .clk,
    .enable(pop || !rst_n),
    .test_enable(scan_en),
    .gated_clk(fin_clk)
  );

  // member m of memory k serves tile 2k + m (m < 2) or 2k + m + 4
  always_ff @(posedge fin_clk)
    for (int k = 0; k < 3; k++)
      for (int m = 0; m < 4; m++)
        fin_data[24*(2*k + m + (m >= 2 ? 4 : 0)) +: 24] <= tuple_data[k][24*m +: 24];

  always_ff @(posedge clk)
    if (!rst_n)
      fin_valid <= '0;
    else
      fin_valid <= {12{pop}} & active;

endmodule
