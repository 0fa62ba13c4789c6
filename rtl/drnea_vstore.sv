module drnea_vstore
  import drnea_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic [LANES-1:0]    wr_en,
  input  logic [LANES*3-1:0]  wr_vec,
  input  logic [LANES*3-1:0]  wr_elem,
  input  logic [LANES*24-1:0] wr_data,
  input  logic [LANES*3-1:0]  rd_vec,
  input  logic [LANES*3-1:0]  rd_elem,
  output logic [LANES*24-1:0] rd_data
);

  localparam int VECTORS = 8;
  localparam int ELEMENTS = 6;

  logic [VECTORS*ELEMENTS*24-1:0] contents;

  for (genvar n = 0; n < VECTORS; n++) begin : gen_vector
    logic [LANES-1:0] hit [ELEMENTS];
    logic [ELEMENTS-1:0] element_write;
    logic vector_clk;

    for (genvar e = 0; e < ELEMENTS; e++) begin : gen_element
      logic [23:0] value;
      logic [23:0] write_value;

      for (genvar k = 0; k < LANES; k++) begin : gen_port
        assign hit[e][k] = wr_en[k] && wr_vec[k*3 +: 3] == 3'(n) && wr_elem[k*3 +: 3] == 3'(e);
      end
      assign element_write[e] = |hit[e];

      always_comb begin
        write_value = '0;
        for (int k = 0; k < LANES; k++) begin
          if (hit[e][k]) begin
            write_value = write_value | wr_data[k*24 +: 24];
          end
        end
      end

      always_ff @(posedge vector_clk) begin
        if (element_write[e]) begin
          value <= write_value;
        end
      end

      assign contents[(n*ELEMENTS+e)*24 +: 24] = value;
    end

    drnea_clock_gate u_gate (
      .clk         (clk),
      .enable      ((|element_write) | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (vector_clk)
    );
  end

  // read ports
  always_comb begin
    rd_data = '0;
    for (int k = 0; k < LANES; k++) begin
      for (int n = 0; n < VECTORS; n++) begin
        for (int e = 0; e < ELEMENTS; e++) begin
          if (rd_vec[k*3 +: 3] == 3'(n) && rd_elem[k*3 +: 3] == 3'(e)) begin
            rd_data[k*24 +: 24] = contents[(n*ELEMENTS+e)*24 +: 24];
          end
        end
      end
    end
  end

endmodule
