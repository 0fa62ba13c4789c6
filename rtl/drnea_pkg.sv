// not every unit uses every constant
/* verilator lint_off UNUSEDPARAM */
package drnea_pkg;

  localparam int LANES = 5;
  localparam int TILES = 12;

  // operand kinds
  localparam int SRC_VSTORE = 0, SRC_ONE = 1, SRC_ZERO = 2, SRC_FIN = 3;

  // write-back kinds
  localparam int WB_NONE = 0, WB_VSTORE = 1, WB_FOUT = 2, WB_RES = 3;

endpackage
/* verilator lint_on UNUSEDPARAM */
