module drnea (
  input  logic         clk,
  input  logic         cfg_clk,
  input  logic         rst_n,
  input  logic         cfg_rst_n,

  input  logic         in_valid,
  output logic         in_ready,
  input  logic [127:0] in_data,

  output logic         out_valid,
  input  logic         out_ready,
  output logic [127:0] out_data,

  input  logic         cfg_req,
  input  logic         cfg_we,
  input  logic [15:0]  cfg_addr,
  input  logic [31:0]  cfg_wdata,
  output logic         cfg_ack,
  output logic [31:0]  cfg_rdata,

  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [8:0]   scan_in,
  output logic [8:0]   scan_out
);

  localparam int L = drnea_pkg::LANES;
  localparam int READ_COPIES = 2;

  // resets
  logic rst_n_sync;
  logic cfg_rst_n_sync;
  logic tile_rst_n;

  drnea_reset_sync u_rst_sync (
    .clk         (clk),
    .rst_n_async (rst_n),
    .scan_mode   (scan_mode),
    .rst_n_sync  (rst_n_sync)
  );

  drnea_reset_sync u_cfg_rst_sync (
    .clk         (cfg_clk),
    .rst_n_async (cfg_rst_n),
    .scan_mode   (scan_mode),
    .rst_n_sync  (cfg_rst_n_sync)
  );

  // The compute reset also gets a synchronizer on cfg_clk. It holds cfg_ack
  // low from the falling edge of rst_n, because an acknowledge already
  // crossing would otherwise reach the host for a write the reset has cleared.
  logic cfg_comp_rst_n_sync;
  logic cfg_side_rst_n;

  drnea_reset_sync u_cfg_comp_rst_sync (
    .clk         (cfg_clk),
    .rst_n_async (rst_n),
    .scan_mode   (scan_mode),
    .rst_n_sync  (cfg_comp_rst_n_sync)
  );

  assign cfg_side_rst_n = cfg_rst_n_sync && cfg_comp_rst_n_sync;

  always_ff @(posedge clk) begin
    tile_rst_n <= rst_n_sync;
  end

  // The sequencer, state unit, coefficient bank, broadcast, force store and
  // result unit take the reset through a register of their own, so that no
  // reset net spans the die; they act on passes only, long after the release.
  logic seq_rst_n;
  logic state_rst_n;
  logic coef_rst_n;
  logic bcast_rst_n;
  logic fstore_rst_n;
  logic result_rst_n;

  always_ff @(posedge clk) begin
    seq_rst_n <= rst_n_sync;
    state_rst_n <= rst_n_sync;
    coef_rst_n <= rst_n_sync;
    bcast_rst_n <= rst_n_sync;
    fstore_rst_n <= rst_n_sync;
    result_rst_n <= rst_n_sync;
  end

  // configuration
  logic [143:0] table0;
  logic [143:0] table1;
  logic [1:0]   table_valid;
  logic [71:0]  cfg_base_acc;
  logic [1:0]   ctx_in_use;
  logic [3:0]   status_bits;
  logic         ev_bad_message;
  logic         ev_refused;
  logic         ev_pass_sent;

  drnea_cfg u_cfg (
    .cfg_clk        (cfg_clk),
    .cfg_rst_n_sync (cfg_side_rst_n),
    .cfg_rst_n_clear (cfg_side_rst_n),
    .clk            (clk),
    .rst_n          (rst_n_sync),
    .scan_en        (scan_en),
    .cfg_req        (cfg_req),
    .cfg_we         (cfg_we),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_ack        (cfg_ack),
    .cfg_rdata      (cfg_rdata),
    .table0         (table0),
    .table1         (table1),
    .table_valid    (table_valid),
    .base_acc       (cfg_base_acc),
    .ctx_in_use     (ctx_in_use),
    .status_bits    (status_bits),
    .ev_bad_message (ev_bad_message),
    .ev_refused     (ev_refused),
    .ev_pass_sent   (ev_pass_sent)
  );

  // input stream
  logic        q_valid;
  logic        q_ctx;
  logic [4:0]  q_links;
  logic [4:0]  q_col0;
  logic [3:0]  q_ncols;
  logic [15:0] q_tag;
  logic        q_take;
  logic [1:0]  ctx_pending;
  logic [1:0]  seq_ctx_in_use;
  logic [1:0]  out_ctx_in_use;
  logic        lm_wr_en;
  logic        lm_wr_ctx;
  logic [7:0]  lm_wr_addr;
  logic [63:0] lm_wr_data;
  logic        load_waiting;

  drnea_stream_in u_stream_in (
    .clk              (clk),
    .rst_n            (rst_n_sync),
    .rst_n_clear      (rst_n_sync),
    .in_valid         (in_valid),
    .in_data          (in_data),
    .in_ready         (in_ready),
    .q_valid          (q_valid),
    .q_ctx            (q_ctx),
    .q_links          (q_links),
    .q_col0           (q_col0),
    .q_ncols          (q_ncols),
    .q_tag            (q_tag),
    .q_take           (q_take),
    .ctx_in_use_other (seq_ctx_in_use | out_ctx_in_use),
    .ctx_pending      (ctx_pending),
    .lm_wr_en         (lm_wr_en),
    .lm_wr_ctx        (lm_wr_ctx),
    .lm_wr_addr       (lm_wr_addr),
    .lm_wr_data       (lm_wr_data),
    .ev_bad_message   (ev_bad_message),
    .load_waiting     (load_waiting)
  );

  assign ctx_in_use = ctx_pending | seq_ctx_in_use | out_ctx_in_use;

  // output stream
  logic        done_valid;
  logic        done_ctx;
  logic [4:0]  done_links;
  logic [4:0]  done_col0;
  logic [3:0]  done_ncols;
  logic [2:0]  done_reason;
  logic        done_ovf;
  logic        done_sat;
  logic [15:0] done_tag;
  logic        done_ready;
  logic        out_busy;
  logic        rm0_rd_en;
  logic [6:0]  rm0_rd_addr;
  logic [63:0] rm0_rd_data;
  logic        rm1_rd_en;
  logic [6:0]  rm1_rd_addr;
  logic [63:0] rm1_rd_data;

  drnea_stream_out u_stream_out (
    .clk          (clk),
    .rst_n        (rst_n_sync),
    .rst_n_clear  (rst_n_sync),
    .out_ready    (out_ready),
    .out_valid    (out_valid),
    .out_data     (out_data),
    .done_valid   (done_valid),
    .done_ctx     (done_ctx),
    .done_links   (done_links),
    .done_col0    (done_col0),
    .done_ncols   (done_ncols),
    .done_reason  (done_reason),
    .done_ovf     (done_ovf),
    .done_sat     (done_sat),
    .done_tag     (done_tag),
    .done_ready   (done_ready),
    .busy         (out_busy),
    .ctx_in_use   (out_ctx_in_use),
    .rm0_rd_en    (rm0_rd_en),
    .rm0_rd_addr  (rm0_rd_addr),
    .rm0_rd_data  (rm0_rd_data),
    .rm1_rd_en    (rm1_rd_en),
    .rm1_rd_addr  (rm1_rd_addr),
    .rm1_rd_data  (rm1_rd_data),
    .ev_pass_sent (ev_pass_sent)
  );

  // sequencer
  logic            seq_running;
  logic            run_ctx;
  logic [L-1:0]    op_valid;
  logic [L*2-1:0]  op_src_kind;
  logic [L*3-1:0]  op_src_vec;
  logic [L*3-1:0]  op_src_elem;
  logic [L-1:0]    op_first;
  logic [L*2-1:0]  op_wb_kind;
  logic [L*3-1:0]  op_wb_vec;
  logic [L*3-1:0]  op_wb_elem;
  logic [L-1:0]    op_cond;
  logic [4:0]      op_link;
  logic [4:0]      op_col0;
  logic            op_pass_start;
  logic [READ_COPIES*L*16-1:0] op_coef_group;
  logic [READ_COPIES*L*8-1:0] op_coef_member;
  logic            op_read_on;
  logic [L*24-1:0] op_coef;
  logic [L-1:0]    st_valid;
  logic            st_read_on;
  logic [READ_COPIES*L*(drnea_ucode_pkg::SS_COEF+2)-1:0] st_a_select_early;
  logic [L*8-1:0]  st_a_early;
  logic [READ_COPIES*L*8-1:0] st_b_group;
  logic [READ_COPIES*L*8-1:0] st_b_member;
  logic [L-1:0]    st_first;
  logic [L*8-1:0]  st_w;
  logic            ld_start;
  logic [1:0]      ld_kind;
  logic [4:0]      ld_link;
  logic [4:0]      ld_parent;
  logic            ld_par_fwd;
  logic            ld_leaf;
  logic            ld_leaf_fwd;
  logic            ld_last;
  logic            swap;
  logic            wr_start;
  logic [4:0]      wr_link;
  logic [71:0]     base_acc;
  logic            pass_start;
  logic            st_sat;
  logic            st_ovf;
  logic            stream_start;
  logic [7:0]      stream_base;
  logic [7:0]      stream_second_base;
  logic [4:0]      stream_words;
  logic            pop;
  logic            push_desc;
  logic [7:0]      push_base;
  logic [4:0]      push_tuples;
  logic            push;
  logic [11:0]     active;
  logic            res_write_early;
  logic [4:0]      res_link_early;
  logic [11:0]     tile_clk_en;
  logic [11:0]     tile_res_sat;
  logic [11:0]     tile_res_ovf;

  drnea_seq #(
    .READ_COPIES (READ_COPIES)
  ) u_seq (
    .clk            (clk),
    .rst_n          (seq_rst_n),
    .scan_en        (scan_en),
    .q_valid        (q_valid),
    .q_ctx          (q_ctx),
    .q_links        (q_links),
    .q_col0         (q_col0),
    .q_ncols        (q_ncols),
    .q_tag          (q_tag),
    .q_take         (q_take),
    .table0         (table0),
    .table1         (table1),
    .table_valid    (table_valid),
    .cfg_base_acc   (cfg_base_acc),
    .running        (seq_running),
    .run_ctx        (run_ctx),
    .ctx_in_use     (seq_ctx_in_use),
    .out_busy       (out_busy),
    .op_valid       (op_valid),
    .op_src_kind    (op_src_kind),
    .op_src_vec     (op_src_vec),
    .op_src_elem    (op_src_elem),
    .op_first       (op_first),
    .op_wb_kind     (op_wb_kind),
    .op_wb_vec      (op_wb_vec),
    .op_wb_elem     (op_wb_elem),
    .op_cond        (op_cond),
    .op_link        (op_link),
    .op_col0        (op_col0),
    .op_pass_start  (op_pass_start),
    .op_coef_group  (op_coef_group),
    .op_coef_member (op_coef_member),
    .op_read_on     (op_read_on),
    .st_valid       (st_valid),
    .st_read_on     (st_read_on),
    .st_a_select_early (st_a_select_early),
    .st_a_early     (st_a_early),
    .st_b_group     (st_b_group),
    .st_b_member    (st_b_member),
    .st_first       (st_first),
    .st_w           (st_w),
    .ld_start       (ld_start),
    .ld_kind        (ld_kind),
    .ld_link        (ld_link),
    .ld_parent      (ld_parent),
    .ld_par_fwd     (ld_par_fwd),
    .ld_leaf        (ld_leaf),
    .ld_leaf_fwd    (ld_leaf_fwd),
    .ld_last        (ld_last),
    .swap           (swap),
    .wr_start       (wr_start),
    .wr_link        (wr_link),
    .base_acc       (base_acc),
    .pass_start     (pass_start),
    .st_sat         (st_sat),
    .st_ovf         (st_ovf),
    .stream_start   (stream_start),
    .stream_base    (stream_base),
    .stream_second_base (stream_second_base),
    .stream_words   (stream_words),
    .pop            (pop),
    .push_desc      (push_desc),
    .push_base      (push_base),
    .push_tuples    (push_tuples),
    .push           (push),
    .active         (active),
    .res_write_early(res_write_early),
    .res_link_early (res_link_early),
    .tile_clk_en    (tile_clk_en),
    .tile_res_sat   (tile_res_sat),
    .tile_res_ovf   (tile_res_ovf),
    .done_valid     (done_valid),
    .done_ctx       (done_ctx),
    .done_links     (done_links),
    .done_col0      (done_col0),
    .done_ncols     (done_ncols),
    .done_reason    (done_reason),
    .done_ovf       (done_ovf),
    .done_sat       (done_sat),
    .done_tag       (done_tag),
    .done_ready     (done_ready),
    .ev_refused     (ev_refused)
  );

  assign status_bits = {load_waiting, out_busy, q_valid, seq_running};

  // state unit and coefficient bank
  logic [drnea_ucode_pkg::SS_COEF*24-1:0] coef_region;
  logic [drnea_ucode_pkg::SS_COEF*24-1:0] coef_bank;
  logic             link_rd_en;
  logic [7:0]       link_rd_addr;
  logic [63:0]      link_rd_data;
  logic             fwd0_rd_en;
  logic [6:0]       fwd0_rd_addr;
  logic [63:0]      fwd0_rd_data;
  logic             fwd0_wr_en;
  logic [6:0]       fwd0_wr_addr;
  logic [63:0]      fwd0_wr_data;
  logic [63:0]      fwd0_wr_mask;
  logic             fwd1_rd_en;
  logic [6:0]       fwd1_rd_addr;
  logic [63:0]      fwd1_rd_data;
  logic             fwd1_wr_en;
  logic [6:0]       fwd1_wr_addr;
  logic [63:0]      fwd1_wr_data;
  logic [63:0]      fwd1_wr_mask;

  drnea_state #(
    .READ_COPIES (READ_COPIES)
  ) u_state (
    .clk          (clk),
    .rst_n        (state_rst_n),
    .scan_en      (scan_en),
    .st_valid     (st_valid),
    .st_read_on   (st_read_on),
    .st_a_select_early (st_a_select_early),
    .st_a_early   (st_a_early),
    .st_b_group   (st_b_group),
    .st_b_member  (st_b_member),
    .st_first     (st_first),
    .st_w         (st_w),
    .ld_start     (ld_start),
    .ld_kind      (ld_kind),
    .ld_link      (ld_link),
    .ld_parent    (ld_parent),
    .ld_par_fwd   (ld_par_fwd),
    .ld_leaf      (ld_leaf),
    .ld_leaf_fwd  (ld_leaf_fwd),
    .ld_last      (ld_last),
    .swap         (swap),
    .wr_start     (wr_start),
    .wr_link      (wr_link),
    .base_acc     (base_acc),
    .pass_start   (pass_start),
    .coef_region  (coef_region),
    .coef_bank    (coef_bank),
    .link_rd_en   (link_rd_en),
    .link_rd_addr (link_rd_addr),
    .link_rd_data (link_rd_data),
    .fwd0_rd_en   (fwd0_rd_en),
    .fwd0_rd_addr (fwd0_rd_addr),
    .fwd0_rd_data (fwd0_rd_data),
    .fwd0_wr_en   (fwd0_wr_en),
    .fwd0_wr_addr (fwd0_wr_addr),
    .fwd0_wr_data (fwd0_wr_data),
    .fwd0_wr_mask (fwd0_wr_mask),
    .fwd1_rd_en   (fwd1_rd_en),
    .fwd1_rd_addr (fwd1_rd_addr),
    .fwd1_rd_data (fwd1_rd_data),
    .fwd1_wr_en   (fwd1_wr_en),
    .fwd1_wr_addr (fwd1_wr_addr),
    .fwd1_wr_data (fwd1_wr_data),
    .fwd1_wr_mask (fwd1_wr_mask),
    .st_sat       (st_sat),
    .st_ovf       (st_ovf)
  );

  drnea_coef #(
    .READ_COPIES (READ_COPIES)
  ) u_coef (
    .clk         (clk),
    .rst_n       (coef_rst_n),
    .scan_en     (scan_en),
    .swap        (swap),
    .coef_region (coef_region),
    .coef_bank   (coef_bank),
    .rd_group    (op_coef_group),
    .rd_member   (op_coef_member),
    .rd_on       (op_read_on),
    .rd_value    (op_coef)
  );

  // Broadcast to the tiles, one register copy for the west tiles (0 to 2 and
  // 6 to 8) and one for the east tiles, so that no broadcast net spans the die.
  logic [2*L-1:0]    bc_valid;
  logic [2*L*24-1:0] bc_coef;
  logic [2*L*2-1:0]  bc_src_kind;
  logic [2*L*3-1:0]  bc_src_vec;
  logic [2*L*3-1:0]  bc_src_elem;
  logic [2*L-1:0]    bc_first;
  logic [2*L*2-1:0]  bc_wb_kind;
  logic [2*L*3-1:0]  bc_wb_vec;
  logic [2*L*3-1:0]  bc_wb_elem;
  logic [2*L-1:0]    bc_cond;
  logic [9:0]        bc_link;
  logic [9:0]        bc_col0;
  logic [1:0]        bc_pass_start;

  drnea_bcast #(
    .COPIES (2)
  ) u_bcast (
    .clk           (clk),
    .rst_n         (bcast_rst_n),
    .scan_en       (scan_en),
    .op_valid      (op_valid),
    .op_coef       (op_coef),
    .op_src_kind   (op_src_kind),
    .op_src_vec    (op_src_vec),
    .op_src_elem   (op_src_elem),
    .op_first      (op_first),
    .op_wb_kind    (op_wb_kind),
    .op_wb_vec     (op_wb_vec),
    .op_wb_elem    (op_wb_elem),
    .op_cond       (op_cond),
    .op_link       (op_link),
    .op_col0       (op_col0),
    .op_pass_start (op_pass_start),
    .bc_valid      (bc_valid),
    .bc_coef       (bc_coef),
    .bc_src_kind   (bc_src_kind),
    .bc_src_vec    (bc_src_vec),
    .bc_src_elem   (bc_src_elem),
    .bc_first      (bc_first),
    .bc_wb_kind    (bc_wb_kind),
    .bc_wb_vec     (bc_wb_vec),
    .bc_wb_elem    (bc_wb_elem),
    .bc_cond       (bc_cond),
    .bc_link       (bc_link),
    .bc_col0       (bc_col0),
    .bc_pass_start (bc_pass_start)
  );

  // force store
  logic [11:0]      fin_valid;
  logic [12*24-1:0] fin_data;
  logic [12*24-1:0] tile_fout_data;
  logic [2:0]       fm_ce;
  logic [2:0]       fm_we;
  logic [23:0]      fm_addr;
  logic [383:0]     fm_wd;
  logic [383:0]     fm_rd;

  drnea_fstore u_fstore (
    .clk             (clk),
    .rst_n           (fstore_rst_n),
    .scan_en         (scan_en),
    .active          (active),
    .stream_start    (stream_start),
    .stream_base     (stream_base),
    .stream_second_base (stream_second_base),
    .stream_words    (stream_words),
    .pop             (pop),
    .push_desc       (push_desc),
    .push_base       (push_base),
    .push_tuples     (push_tuples),
    .push            (push),
    .tile_fout_data  (tile_fout_data),
    .fin_valid       (fin_valid),
    .fin_data        (fin_data),
    .fm_ce           (fm_ce),
    .fm_we           (fm_we),
    .fm_addr         (fm_addr),
    .fm_wd           (fm_wd),
    .fm_rd           (fm_rd)
  );

  // results
  logic [12*24-1:0] tile_res_q;
  logic [12*24-1:0] tile_res_qd;
  logic             rm0_wr_en;
  logic [6:0]       rm0_wr_addr;
  logic [63:0]      rm0_wr_data;
  logic [63:0]      rm0_wr_mask;
  logic             rm1_wr_en;
  logic [6:0]       rm1_wr_addr;
  logic [63:0]      rm1_wr_data;
  logic [63:0]      rm1_wr_mask;

  drnea_result u_result (
    .clk            (clk),
    .rst_n          (result_rst_n),
    .scan_en        (scan_en),
    .active         (active),
    .res_write_early(res_write_early),
    .res_link_early (res_link_early),
    .tile_res_q     (tile_res_q),
    .tile_res_qd    (tile_res_qd),
    .rm0_wr_en      (rm0_wr_en),
    .rm0_wr_addr    (rm0_wr_addr),
    .rm0_wr_data    (rm0_wr_data),
    .rm0_wr_mask    (rm0_wr_mask),
    .rm1_wr_en      (rm1_wr_en),
    .rm1_wr_addr    (rm1_wr_addr),
    .rm1_wr_data    (rm1_wr_data),
    .rm1_wr_mask    (rm1_wr_mask)
  );

  // tiles, three tile chains in series on each clk chain
  logic [23:0] tile_scan_in;
  logic [23:0] tile_scan_out;

  always_comb begin
    for (int g = 0; g < 24; g++) begin
      tile_scan_in[g] = (g % 3 == 0) ? scan_in[g / 3] : tile_scan_out[g - 1];
    end
    for (int n = 0; n < 8; n++) begin
      scan_out[n] = tile_scan_out[3 * n + 2];
    end
    scan_out[8] = 1'b0;
  end

  drnea_tile u_tile_0 (
    .clk           (clk),
    .rst_n         (tile_rst_n),
    .clk_en        (tile_clk_en[0]),
    .tile_id       (4'd0),
    .bc_valid      (bc_valid[0*L +: L]),
    .bc_coef       (bc_coef[0*L*24 +: L*24]),
    .bc_src_kind   (bc_src_kind[0*L*2 +: L*2]),
    .bc_src_vec    (bc_src_vec[0*L*3 +: L*3]),
    .bc_src_elem   (bc_src_elem[0*L*3 +: L*3]),
    .bc_first      (bc_first[0*L +: L]),
    .bc_wb_kind    (bc_wb_kind[0*L*2 +: L*2]),
    .bc_wb_vec     (bc_wb_vec[0*L*3 +: L*3]),
    .bc_wb_elem    (bc_wb_elem[0*L*3 +: L*3]),
    .bc_cond       (bc_cond[0*L +: L]),
    .bc_link       (bc_link[0*5 +: 5]),
    .bc_col0       (bc_col0[0*5 +: 5]),
    .bc_pass_start (bc_pass_start[0]),
    .fin_valid     (fin_valid[0]),
    .fin_data      (fin_data[23:0]),
    .fout_data     (tile_fout_data[23:0]),
    .res_q         (tile_res_q[23:0]),
    .res_qd        (tile_res_qd[23:0]),
    .res_sat       (tile_res_sat[0]),
    .res_ovf       (tile_res_ovf[0]),
    .scan_en       (scan_en),
    .scan_in       (tile_scan_in[1:0]),
    .scan_out      (tile_scan_out[1:0])
  );

  drnea_tile u_tile_1 (
    .clk           (clk),
    .rst_n         (tile_rst_n),
    .clk_en        (tile_clk_en[1]),
    .tile_id       (4'd1),
    .bc_valid      (bc_valid[0*L +: L]),
    .bc_coef       (bc_coef[0*L*24 +: L*24]),
    .bc_src_kind   (bc_src_kind[0*L*2 +: L*2]),
    .bc_src_vec    (bc_src_vec[0*L*3 +: L*3]),
    .bc_src_elem   (bc_src_elem[0*L*3 +: L*3]),
    .bc_first      (bc_first[0*L +: L]),
    .bc_wb_kind    (bc_wb_kind[0*L*2 +: L*2]),
    .bc_wb_vec     (bc_wb_vec[0*L*3 +: L*3]),
    .bc_wb_elem    (bc_wb_elem[0*L*3 +: L*3]),
    .bc_cond       (bc_cond[0*L +: L]),
    .bc_link       (bc_link[0*5 +: 5]),
    .bc_col0       (bc_col0[0*5 +: 5]),
    .bc_pass_start (bc_pass_start[0]),
    .fin_valid     (fin_valid[1]),
    .fin_data      (fin_data[47:24]),
    .fout_data     (tile_fout_data[47:24]),
    .res_q         (tile_res_q[47:24]),
    .res_qd        (tile_res_qd[47:24]),
    .res_sat       (tile_res_sat[1]),
    .res_ovf       (tile_res_ovf[1]),
    .scan_en       (scan_en),
    .scan_in       (tile_scan_in[3:2]),
    .scan_out      (tile_scan_out[3:2])
  );

  drnea_tile u_tile_2 (
    .clk           (clk),
    .rst_n         (tile_rst_n),
    .clk_en        (tile_clk_en[2]),
    .tile_id       (4'd2),
    .bc_valid      (bc_valid[0*L +: L]),
    .bc_coef       (bc_coef[0*L*24 +: L*24]),
    .bc_src_kind   (bc_src_kind[0*L*2 +: L*2]),
    .bc_src_vec    (bc_src_vec[0*L*3 +: L*3]),
    .bc_src_elem   (bc_src_elem[0*L*3 +: L*3]),
    .bc_first      (bc_first[0*L +: L]),
    .bc_wb_kind    (bc_wb_kind[0*L*2 +: L*2]),
    .bc_wb_vec     (bc_wb_vec[0*L*3 +: L*3]),
    .bc_wb_elem    (bc_wb_elem[0*L*3 +: L*3]),
    .bc_cond       (bc_cond[0*L +: L]),
    .bc_link       (bc_link[0*5 +: 5]),
    .bc_col0       (bc_col0[0*5 +: 5]),
    .bc_pass_start (bc_pass_start[0]),
    .fin_valid     (fin_valid[2]),
    .fin_data      (fin_data[71:48]),
    .fout_data     (tile_fout_data[71:48]),
    .res_q         (tile_res_q[71:48]),
    .res_qd        (tile_res_qd[71:48]),
    .res_sat       (tile_res_sat[2]),
    .res_ovf       (tile_res_ovf[2]),
    .scan_en       (scan_en),
    .scan_in       (tile_scan_in[5:4]),
    .scan_out      (tile_scan_out[5:4])
  );

  drnea_tile u_tile_3 (
    .clk           (clk),
    .rst_n         (tile_rst_n),
    .clk_en        (tile_clk_en[3]),
    .tile_id       (4'd3),
    .bc_valid      (bc_valid[1*L +: L]),
    .bc_coef       (bc_coef[1*L*24 +: L*24]),
    .bc_src_kind   (bc_src_kind[1*L*2 +: L*2]),
    .bc_src_vec    (bc_src_vec[1*L*3 +: L*3]),
    .bc_src_elem   (bc_src_elem[1*L*3 +: L*3]),
    .bc_first      (bc_first[1*L +: L]),
    .bc_wb_kind    (bc_wb_kind[1*L*2 +: L*2]),
    .bc_wb_vec     (bc_wb_vec[1*L*3 +: L*3]),
    .bc_wb_elem    (bc_wb_elem[1*L*3 +: L*3]),
    .bc_cond       (bc_cond[1*L +: L]),
    .bc_link       (bc_link[1*5 +: 5]),
    .bc_col0       (bc_col0[1*5 +: 5]),
    .bc_pass_start (bc_pass_start[1]),
    .fin_valid     (fin_valid[3]),
    .fin_data      (fin_data[95:72]),
    .fout_data     (tile_fout_data[95:72]),
    .res_q         (tile_res_q[95:72]),
    .res_qd        (tile_res_qd[95:72]),
    .res_sat       (tile_res_sat[3]),
    .res_ovf       (tile_res_ovf[3]),
    .scan_en       (scan_en),
    .scan_in       (tile_scan_in[7:6]),
    .scan_out      (tile_scan_out[7:6])
  );

  drnea_tile u_tile_4 (
    .clk           (clk),
    .rst_n         (tile_rst_n),
    .clk_en        (tile_clk_en[4]),
    .tile_id       (4'd4),
    .bc_valid      (bc_valid[1*L +: L]),
    .bc_coef       (bc_coef[1*L*24 +: L*24]),
    .bc_src_kind   (bc_src_kind[1*L*2 +: L*2]),
    .bc_src_vec    (bc_src_vec[1*L*3 +: L*3]),
    .bc_src_elem   (bc_src_elem[1*L*3 +: L*3]),
    .bc_first      (bc_first[1*L +: L]),
    .bc_wb_kind    (bc_wb_kind[1*L*2 +: L*2]),
    .bc_wb_vec     (bc_wb_vec[1*L*3 +: L*3]),
    .bc_wb_elem    (bc_wb_elem[1*L*3 +: L*3]),
    .bc_cond       (bc_cond[1*L +: L]),
    .bc_link       (bc_link[1*5 +: 5]),
    .bc_col0       (bc_col0[1*5 +: 5]),
    .bc_pass_start (bc_pass_start[1]),
    .fin_valid     (fin_valid[4]),
    .fin_data      (fin_data[119:96]),
    .fout_data     (tile_fout_data[119:96]),
    .res_q         (tile_res_q[119:96]),
    .res_qd        (tile_res_qd[119:96]),
    .res_sat       (tile_res_sat[4]),
    .res_ovf       (tile_res_ovf[4]),
    .scan_en       (scan_en),
    .scan_in       (tile_scan_in[9:8]),
    .scan_out      (tile_scan_out[9:8])
  );

  drnea_tile u_tile_5 (
    .clk           (clk),
    .rst_n         (tile_rst_n),
    .clk_en        (tile_clk_en[5]),
    .tile_id       (4'd5),
    .bc_valid      (bc_valid[1*L +: L]),
    .bc_coef       (bc_coef[1*L*24 +: L*24]),
    .bc_src_kind   (bc_src_kind[1*L*2 +: L*2]),
    .bc_src_vec    (bc_src_vec[1*L*3 +: L*3]),
    .bc_src_elem   (bc_src_elem[1*L*3 +: L*3]),
    .bc_first      (bc_first[1*L +: L]),
    .bc_wb_kind    (bc_wb_kind[1*L*2 +: L*2]),
    .bc_wb_vec     (bc_wb_vec[1*L*3 +: L*3]),
    .bc_wb_elem    (bc_wb_elem[1*L*3 +: L*3]),
    .bc_cond       (bc_cond[1*L +: L]),
    .bc_link       (bc_link[1*5 +: 5]),
    .bc_col0       (bc_col0[1*5 +: 5]),
    .bc_pass_start (bc_pass_start[1]),
    .fin_valid     (fin_valid[5]),
    .fin_data      (fin_data[143:120]),
    .fout_data     (tile_fout_data[143:120]),
    .res_q         (tile_res_q[143:120]),
    .res_qd        (tile_res_qd[143:120]),
    .res_sat       (tile_res_sat[5]),
    .res_ovf       (tile_res_ovf[5]),
    .scan_en       (scan_en),
    .scan_in       (tile_scan_in[11:10]),
    .scan_out      (tile_scan_out[11:10])
  );

  drnea_tile u_tile_6 (
    .clk           (clk),
    .rst_n         (tile_rst_n),
    .clk_en        (tile_clk_en[6]),
    .tile_id       (4'd6),
    .bc_valid      (bc_valid[0*L +: L]),
    .bc_coef       (bc_coef[0*L*24 +: L*24]),
    .bc_src_kind   (bc_src_kind[0*L*2 +: L*2]),
    .bc_src_vec    (bc_src_vec[0*L*3 +: L*3]),
    .bc_src_elem   (bc_src_elem[0*L*3 +: L*3]),
    .bc_first      (bc_first[0*L +: L]),
    .bc_wb_kind    (bc_wb_kind[0*L*2 +: L*2]),
    .bc_wb_vec     (bc_wb_vec[0*L*3 +: L*3]),
    .bc_wb_elem    (bc_wb_elem[0*L*3 +: L*3]),
    .bc_cond       (bc_cond[0*L +: L]),
    .bc_link       (bc_link[0*5 +: 5]),
    .bc_col0       (bc_col0[0*5 +: 5]),
    .bc_pass_start (bc_pass_start[0]),
    .fin_valid     (fin_valid[6]),
    .fin_data      (fin_data[167:144]),
    .fout_data     (tile_fout_data[167:144]),
    .res_q         (tile_res_q[167:144]),
    .res_qd        (tile_res_qd[167:144]),
    .res_sat       (tile_res_sat[6]),
    .res_ovf       (tile_res_ovf[6]),
    .scan_en       (scan_en),
    .scan_in       (tile_scan_in[13:12]),
    .scan_out      (tile_scan_out[13:12])
  );

  drnea_tile u_tile_7 (
    .clk           (clk),
    .rst_n         (tile_rst_n),
    .clk_en        (tile_clk_en[7]),
    .tile_id       (4'd7),
    .bc_valid      (bc_valid[0*L +: L]),
    .bc_coef       (bc_coef[0*L*24 +: L*24]),
    .bc_src_kind   (bc_src_kind[0*L*2 +: L*2]),
    .bc_src_vec    (bc_src_vec[0*L*3 +: L*3]),
    .bc_src_elem   (bc_src_elem[0*L*3 +: L*3]),
    .bc_first      (bc_first[0*L +: L]),
    .bc_wb_kind    (bc_wb_kind[0*L*2 +: L*2]),
    .bc_wb_vec     (bc_wb_vec[0*L*3 +: L*3]),
    .bc_wb_elem    (bc_wb_elem[0*L*3 +: L*3]),
    .bc_cond       (bc_cond[0*L +: L]),
    .bc_link       (bc_link[0*5 +: 5]),
    .bc_col0       (bc_col0[0*5 +: 5]),
    .bc_pass_start (bc_pass_start[0]),
    .fin_valid     (fin_valid[7]),
    .fin_data      (fin_data[191:168]),
    .fout_data     (tile_fout_data[191:168]),
    .res_q         (tile_res_q[191:168]),
    .res_qd        (tile_res_qd[191:168]),
    .res_sat       (tile_res_sat[7]),
    .res_ovf       (tile_res_ovf[7]),
    .scan_en       (scan_en),
    .scan_in       (tile_scan_in[15:14]),
    .scan_out      (tile_scan_out[15:14])
  );

  drnea_tile u_tile_8 (
    .clk           (clk),
    .rst_n         (tile_rst_n),
    .clk_en        (tile_clk_en[8]),
    .tile_id       (4'd8),
    .bc_valid      (bc_valid[0*L +: L]),
    .bc_coef       (bc_coef[0*L*24 +: L*24]),
    .bc_src_kind   (bc_src_kind[0*L*2 +: L*2]),
    .bc_src_vec    (bc_src_vec[0*L*3 +: L*3]),
    .bc_src_elem   (bc_src_elem[0*L*3 +: L*3]),
    .bc_first      (bc_first[0*L +: L]),
    .bc_wb_kind    (bc_wb_kind[0*L*2 +: L*2]),
    .bc_wb_vec     (bc_wb_vec[0*L*3 +: L*3]),
    .bc_wb_elem    (bc_wb_elem[0*L*3 +: L*3]),
    .bc_cond       (bc_cond[0*L +: L]),
    .bc_link       (bc_link[0*5 +: 5]),
    .bc_col0       (bc_col0[0*5 +: 5]),
    .bc_pass_start (bc_pass_start[0]),
    .fin_valid     (fin_valid[8]),
    .fin_data      (fin_data[215:192]),
    .fout_data     (tile_fout_data[215:192]),
    .res_q         (tile_res_q[215:192]),
    .res_qd        (tile_res_qd[215:192]),
    .res_sat       (tile_res_sat[8]),
    .res_ovf       (tile_res_ovf[8]),
    .scan_en       (scan_en),
    .scan_in       (tile_scan_in[17:16]),
    .scan_out      (tile_scan_out[17:16])
  );

  drnea_tile u_tile_9 (
    .clk           (clk),
    .rst_n         (tile_rst_n),
    .clk_en        (tile_clk_en[9]),
    .tile_id       (4'd9),
    .bc_valid      (bc_valid[1*L +: L]),
    .bc_coef       (bc_coef[1*L*24 +: L*24]),
    .bc_src_kind   (bc_src_kind[1*L*2 +: L*2]),
    .bc_src_vec    (bc_src_vec[1*L*3 +: L*3]),
    .bc_src_elem   (bc_src_elem[1*L*3 +: L*3]),
    .bc_first      (bc_first[1*L +: L]),
    .bc_wb_kind    (bc_wb_kind[1*L*2 +: L*2]),
    .bc_wb_vec     (bc_wb_vec[1*L*3 +: L*3]),
    .bc_wb_elem    (bc_wb_elem[1*L*3 +: L*3]),
    .bc_cond       (bc_cond[1*L +: L]),
    .bc_link       (bc_link[1*5 +: 5]),
    .bc_col0       (bc_col0[1*5 +: 5]),
    .bc_pass_start (bc_pass_start[1]),
    .fin_valid     (fin_valid[9]),
    .fin_data      (fin_data[239:216]),
    .fout_data     (tile_fout_data[239:216]),
    .res_q         (tile_res_q[239:216]),
    .res_qd        (tile_res_qd[239:216]),
    .res_sat       (tile_res_sat[9]),
    .res_ovf       (tile_res_ovf[9]),
    .scan_en       (scan_en),
    .scan_in       (tile_scan_in[19:18]),
    .scan_out      (tile_scan_out[19:18])
  );

  drnea_tile u_tile_10 (
    .clk           (clk),
    .rst_n         (tile_rst_n),
    .clk_en        (tile_clk_en[10]),
    .tile_id       (4'd10),
    .bc_valid      (bc_valid[1*L +: L]),
    .bc_coef       (bc_coef[1*L*24 +: L*24]),
    .bc_src_kind   (bc_src_kind[1*L*2 +: L*2]),
    .bc_src_vec    (bc_src_vec[1*L*3 +: L*3]),
    .bc_src_elem   (bc_src_elem[1*L*3 +: L*3]),
    .bc_first      (bc_first[1*L +: L]),
    .bc_wb_kind    (bc_wb_kind[1*L*2 +: L*2]),
    .bc_wb_vec     (bc_wb_vec[1*L*3 +: L*3]),
    .bc_wb_elem    (bc_wb_elem[1*L*3 +: L*3]),
    .bc_cond       (bc_cond[1*L +: L]),
    .bc_link       (bc_link[1*5 +: 5]),
    .bc_col0       (bc_col0[1*5 +: 5]),
    .bc_pass_start (bc_pass_start[1]),
    .fin_valid     (fin_valid[10]),
    .fin_data      (fin_data[263:240]),
    .fout_data     (tile_fout_data[263:240]),
    .res_q         (tile_res_q[263:240]),
    .res_qd        (tile_res_qd[263:240]),
    .res_sat       (tile_res_sat[10]),
    .res_ovf       (tile_res_ovf[10]),
    .scan_en       (scan_en),
    .scan_in       (tile_scan_in[21:20]),
    .scan_out      (tile_scan_out[21:20])
  );

  drnea_tile u_tile_11 (
    .clk           (clk),
    .rst_n         (tile_rst_n),
    .clk_en        (tile_clk_en[11]),
    .tile_id       (4'd11),
    .bc_valid      (bc_valid[1*L +: L]),
    .bc_coef       (bc_coef[1*L*24 +: L*24]),
    .bc_src_kind   (bc_src_kind[1*L*2 +: L*2]),
    .bc_src_vec    (bc_src_vec[1*L*3 +: L*3]),
    .bc_src_elem   (bc_src_elem[1*L*3 +: L*3]),
    .bc_first      (bc_first[1*L +: L]),
    .bc_wb_kind    (bc_wb_kind[1*L*2 +: L*2]),
    .bc_wb_vec     (bc_wb_vec[1*L*3 +: L*3]),
    .bc_wb_elem    (bc_wb_elem[1*L*3 +: L*3]),
    .bc_cond       (bc_cond[1*L +: L]),
    .bc_link       (bc_link[1*5 +: 5]),
    .bc_col0       (bc_col0[1*5 +: 5]),
    .bc_pass_start (bc_pass_start[1]),
    .fin_valid     (fin_valid[11]),
    .fin_data      (fin_data[287:264]),
    .fout_data     (tile_fout_data[287:264]),
    .res_q         (tile_res_q[287:264]),
    .res_qd        (tile_res_qd[287:264]),
    .res_sat       (tile_res_sat[11]),
    .res_ovf       (tile_res_ovf[11]),
    .scan_en       (scan_en),
    .scan_in       (tile_scan_in[23:22]),
    .scan_out      (tile_scan_out[23:22])
  );

  // Link memories. The input stream loads only a context that is not in use
  // and the state unit reads only the running one, so the two never meet on
  // one memory.
  logic [1:0]  link_we;
  logic [1:0]  link_re;
  logic [63:0] link_rd [2];
  logic        link_rd_ctx;

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      link_we[c] = lm_wr_en && lm_wr_ctx == 1'(c);
      link_re[c] = link_rd_en && run_ctx == 1'(c);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      link_rd_ctx <= 1'b0;
    end else if (link_rd_en) begin
      link_rd_ctx <= run_ctx;
    end
  end

  // registered near the memories, because the staging registers are far away
  always_ff @(posedge clk)
    link_rd_data <= link_rd_ctx ? link_rd[1] : link_rd[0];

  drnea_sram_sp256x64 u_link_mem_0 (
    .clk  (clk),
    .ce   (link_we[0] || link_re[0]),
    .we   (link_we[0]),
    .addr (link_we[0] ? lm_wr_addr : link_rd_addr),
    .wd   (lm_wr_data),
    .rd   (link_rd[0])
  );

  drnea_sram_sp256x64 u_link_mem_1 (
    .clk  (clk),
    .ce   (link_we[1] || link_re[1]),
    .we   (link_we[1]),
    .addr (link_we[1] ? lm_wr_addr : link_rd_addr),
    .wd   (lm_wr_data),
    .rd   (link_rd[1])
  );

  // forward state memories
  drnea_rf_1r1w128x64 u_fwd_mem_0 (
    .clk     (clk),
    .rd_en   (fwd0_rd_en),
    .rd_addr (fwd0_rd_addr),
    .rd_data (fwd0_rd_data),
    .wr_en   (fwd0_wr_en),
    .wr_addr (fwd0_wr_addr),
    .wr_data (fwd0_wr_data),
    .wr_mask (fwd0_wr_mask)
  );

  drnea_rf_1r1w128x64 u_fwd_mem_1 (
    .clk     (clk),
    .rd_en   (fwd1_rd_en),
    .rd_addr (fwd1_rd_addr),
    .rd_data (fwd1_rd_data),
    .wr_en   (fwd1_wr_en),
    .wr_addr (fwd1_wr_addr),
    .wr_data (fwd1_wr_data),
    .wr_mask (fwd1_wr_mask)
  );

  // result memories
  drnea_rf_1r1w128x64 u_res_mem_0 (
    .clk     (clk),
    .rd_en   (rm0_rd_en),
    .rd_addr (rm0_rd_addr),
    .rd_data (rm0_rd_data),
    .wr_en   (rm0_wr_en),
    .wr_addr (rm0_wr_addr),
    .wr_data (rm0_wr_data),
    .wr_mask (rm0_wr_mask)
  );

  drnea_rf_1r1w128x64 u_res_mem_1 (
    .clk     (clk),
    .rd_en   (rm1_rd_en),
    .rd_addr (rm1_rd_addr),
    .rd_data (rm1_rd_data),
    .wr_en   (rm1_wr_en),
    .wr_addr (rm1_wr_addr),
    .wr_data (rm1_wr_data),
    .wr_mask (rm1_wr_mask)
  );

  // force memories
  drnea_sram_sp256x128 u_force_mem_0 (
    .clk  (clk),
    .ce   (fm_ce[0]),
    .we   (fm_we[0]),
    .addr (fm_addr[7:0]),
    .wd   (fm_wd[127:0]),
    .rd   (fm_rd[127:0])
  );

  drnea_sram_sp256x128 u_force_mem_1 (
    .clk  (clk),
    .ce   (fm_ce[1]),
    .we   (fm_we[1]),
    .addr (fm_addr[15:8]),
    .wd   (fm_wd[255:128]),
    .rd   (fm_rd[255:128])
  );

  drnea_sram_sp256x128 u_force_mem_2 (
    .clk  (clk),
    .ce   (fm_ce[2]),
    .we   (fm_we[2]),
    .addr (fm_addr[23:16]),
    .wd   (fm_wd[383:256]),
    .rd   (fm_rd[383:256])
  );

endmodule
