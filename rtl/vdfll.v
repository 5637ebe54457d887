// Bajada-VDFLL vector tracking engine, top level
module vdfll #(
    parameter LANES = 2
) (
    input  wire        clk_core,
    input  wire        rst_core_n,

    input  wire        clk_fe,
    input  wire        rst_fe_n,
    input  wire [1:0]  fe_i,
    input  wire [1:0]  fe_q,

    input  wire        pclk,
    input  wire        presetn,
    input  wire        apb_psel,
    input  wire        apb_penable,
    input  wire        apb_pwrite,
    input  wire [11:0] apb_paddr,
    input  wire [31:0] apb_pwdata,
    output wire [31:0] apb_prdata,
    output wire        apb_pready,
    output wire        apb_pslverr,

    input  wire [63:0] assist_tdata,
    input  wire        assist_tvalid,
    input  wire        assist_tlast,
    output wire        assist_tready,

    output wire [63:0] result_tdata,
    output wire        result_tvalid,
    output wire        result_tlast,
    input  wire        result_tready,

    input  wire        scan_en,
    input  wire        scan_mode,
    input  wire [7:0]  scan_in,
    output wire [7:0]  scan_out
);

    // Chains are stitched by the flow.
    assign scan_out = 8'd0;

    // Resets
    wire core_rst_n;
    wire fe_rst_n;
    wire apb_rst_n;

    reset_synchronizer core_reset_sync (
        .clk       (clk_core),
        .rst_in_n  (rst_core_n),
        .scan_mode (scan_mode),
        .rst_out_n (core_rst_n)
    );

    reset_synchronizer fe_reset_sync (
        .clk       (clk_fe),
        .rst_in_n  (rst_fe_n),
        .scan_mode (scan_mode),
        .rst_out_n (fe_rst_n)
    );

    reset_synchronizer apb_reset_sync (
        .clk       (pclk),
        .rst_in_n  (presetn),
        .scan_mode (scan_mode),
        .rst_out_n (apb_rst_n)
    );

    // Configuration and status
    wire        cfg_run;
    wire [1:0]  cfg_replays;
    wire [11:0] cfg_chan_enable;
    wire [59:0] cfg_coh_len;
    wire [19:0] cfg_noise_ref;
    wire [23:0] cfg_r_code_k;
    wire [23:0] cfg_r_carr_k;
    wire [15:0] cfg_q_pos;
    wire [15:0] cfg_q_vel;
    wire [15:0] cfg_q_bias;
    wire [15:0] cfg_q_drift;
    wire [23:0] cfg_carr_gain;
    wire [19:0] cfg_p_init_pos;
    wire [19:0] cfg_p_init_vel;
    wire [19:0] cfg_p_init_bias;
    wire [19:0] cfg_p_init_drift;

    wire        st_running;
    wire        st_cfg_pending;
    wire [15:0] st_next_block;
    wire [11:0] st_chan_valid;
    wire [15:0] st_overrun_count;
    wire [15:0] st_gap_count;
    wire [15:0] st_reject_count;
    wire [15:0] st_late_count;
    wire [15:0] st_drop_count;
    wire [15:0] st_skip_count;
    wire [15:0] st_epoch_count;

    apb_registers apb (
        .pclk             (pclk),
        .rst_n            (apb_rst_n),
        .psel             (apb_psel),
        .penable          (apb_penable),
        .pwrite           (apb_pwrite),
        .paddr            (apb_paddr),
        .pwdata           (apb_pwdata),
        .prdata           (apb_prdata),
        .pready           (apb_pready),
        .pslverr          (apb_pslverr),
        .clk_core         (clk_core),
        .core_rst_n       (core_rst_n),
        .cfg_run          (cfg_run),
        .cfg_replays      (cfg_replays),
        .cfg_chan_enable  (cfg_chan_enable),
        .cfg_coh_len      (cfg_coh_len),
        .cfg_noise_ref    (cfg_noise_ref),
        .cfg_r_code_k     (cfg_r_code_k),
        .cfg_r_carr_k     (cfg_r_carr_k),
        .cfg_q_pos        (cfg_q_pos),
        .cfg_q_vel        (cfg_q_vel),
        .cfg_q_bias       (cfg_q_bias),
        .cfg_q_drift      (cfg_q_drift),
        .cfg_carr_gain    (cfg_carr_gain),
        .cfg_p_init_pos   (cfg_p_init_pos),
        .cfg_p_init_vel   (cfg_p_init_vel),
        .cfg_p_init_bias  (cfg_p_init_bias),
        .cfg_p_init_drift (cfg_p_init_drift),
        .cfg_pending      (st_cfg_pending),
        .st_running       (st_running),
        .st_next_block    (st_next_block),
        .st_chan_valid    (st_chan_valid),
        .st_overrun_count (st_overrun_count),
        .st_gap_count     (st_gap_count),
        .st_reject_count  (st_reject_count),
        .st_late_count    (st_late_count),
        .st_drop_count    (st_drop_count),
        .st_skip_count    (st_skip_count),
        .st_epoch_count   (st_epoch_count)
    );

    // Sample capture and ring
    wire [2:0]   fifo_wr_ptr;
    wire [2:0]   fifo_rd_ptr;
    wire [127:0] fifo_words;

    sample_capture capture (
        .clk         (clk_fe),
        .rst_n       (fe_rst_n),
        .core_rst_n  (core_rst_n),
        .fe_i        (fe_i),
        .fe_q        (fe_q),
        .rd_ptr_gray (fifo_rd_ptr),
        .wr_ptr_gray (fifo_wr_ptr),
        .fifo_words  (fifo_words)
    );

    wire         running;
    wire         run_start;
    wire         block_done;
    wire [15:0]  block_num;
    wire         capture_gap;
    wire [3:0]   gapfree;
    wire         ring_rd_en;
    wire [1:0]   ring_rd_slot;
    wire [8:0]   ring_rd_addr;
    wire [31:0]  ring_rd_data;
    wire [3:0]   ring_csb;
    wire [3:0]   ring_web;
    wire [35:0]  ring_addr;
    wire [31:0]  ring_din;
    wire [127:0] ring_dout;

    sample_ring ring (
        .clk         (clk_core),
        .rst_n       (core_rst_n),
        .fe_rst_n    (fe_rst_n),
        .wr_ptr_gray (fifo_wr_ptr),
        .rd_ptr_gray (fifo_rd_ptr),
        .fifo_words  (fifo_words),
        .running     (running),
        .run_start   (run_start),
        .block_done  (block_done),
        .block_num   (block_num),
        .gap         (capture_gap),
        .gapfree     (gapfree),
        .rd_en       (ring_rd_en),
        .rd_slot     (ring_rd_slot),
        .rd_addr     (ring_rd_addr),
        .rd_data     (ring_rd_data),
        .mem_csb     (ring_csb),
        .mem_web     (ring_web),
        .mem_addr    (ring_addr),
        .mem_din     (ring_din),
        .mem_dout    (ring_dout)
    );

    sram_512x32 ring0 (.clk(clk_core), .csb(ring_csb[0]), .web(ring_web[0]), .addr(ring_addr[8:0]),   .din(ring_din), .dout(ring_dout[31:0]));
    sram_512x32 ring1 (.clk(clk_core), .csb(ring_csb[1]), .web(ring_web[1]), .addr(ring_addr[17:9]),  .din(ring_din), .dout(ring_dout[63:32]));
    sram_512x32 ring2 (.clk(clk_core), .csb(ring_csb[2]), .web(ring_web[2]), .addr(ring_addr[26:18]), .din(ring_din), .dout(ring_dout[95:64]));
    sram_512x32 ring3 (.clk(clk_core), .csb(ring_csb[3]), .web(ring_web[3]), .addr(ring_addr[35:27]), .din(ring_din), .dout(ring_dout[127:96]));

    // Correlator
    wire         pass_start;
    wire [15:0]  pass_block;
    wire [11:0]  run_mask;
    wire [11:0]  load_mask;
    wire         pass_done;
    wire         ctx_we;
    wire [3:0]   ctx_ch;
    wire [3:0]   ctx_field;
    wire [31:0]  ctx_wdata;

    wire         corr_d1_req;
    wire         corr_d1_we;
    wire [8:0]   corr_d1_addr;
    wire [31:0]  corr_d1_wdata;
    wire         corr_d1_gnt;
    wire [31:0]  d1_rdata;

    wire         sums_valid;
    wire [3:0]   sums_ch;
    wire [15:0]  sums_block;
    wire [215:0] sums;
    wire [7:0]   sums_bit_a;
    wire [7:0]   sums_bit_b;
    wire [31:0]  sums_code_offset;

    correlator corr (
        .clk              (clk_core),
        .rst_n            (core_rst_n),
        .scan_en          (scan_en),
        .pass_start       (pass_start),
        .pass_block       (pass_block),
        .run_mask         (run_mask),
        .load_mask        (load_mask),
        .pass_done        (pass_done),
        .ctx_we           (ctx_we),
        .ctx_ch           (ctx_ch),
        .ctx_field        (ctx_field),
        .ctx_wdata        (ctx_wdata),
        .rd_en            (ring_rd_en),
        .rd_slot          (ring_rd_slot),
        .rd_addr          (ring_rd_addr),
        .rd_data          (ring_rd_data),
        .d1_req           (corr_d1_req),
        .d1_we            (corr_d1_we),
        .d1_addr          (corr_d1_addr),
        .d1_wdata         (corr_d1_wdata),
        .d1_gnt           (corr_d1_gnt),
        .d1_rdata         (d1_rdata),
        .sums_valid       (sums_valid),
        .sums_ch          (sums_ch),
        .sums_block       (sums_block),
        .sums             (sums),
        .sums_bit_a       (sums_bit_a),
        .sums_bit_b       (sums_bit_b),
        .sums_code_offset (sums_code_offset)
    );

    // Residual packer
    wire         chain_start;
    wire [15:0]  chain_block;
    wire [11:0]  chan_active;
    wire         chain_end;
    wire         ho_we;
    wire [3:0]   ho_ch;
    wire [15:0]  ho_block;
    wire         db_we;
    wire [3:0]   db_ch;
    wire [7:0]   db_base;
    wire [31:0]  db_bits;
    wire         res_valid;
    wire [3:0]   res_ch;
    wire [23:0]  res_z_code;
    wire [23:0]  res_z_carr;
    wire [23:0]  res_r_code;
    wire [23:0]  res_r_carr;
    wire         res_code_ok;
    wire         res_carr_ok;
    wire [15:0]  res_inv;
    wire [31:0]  res_code_offset;
    wire         packer_busy;
    wire         d0_csb;
    wire         d0_web;
    wire [8:0]   d0_addr;
    wire [31:0]  d0_din;
    wire [31:0]  d0_dout;

    residual_packer packer (
        .clk              (clk_core),
        .rst_n            (core_rst_n),
        .coh_len          (cfg_coh_len),
        .noise_ref        (cfg_noise_ref),
        .r_code_k         (cfg_r_code_k),
        .r_carr_k         (cfg_r_carr_k),
        .run_start        (run_start),
        .chain_start      (chain_start),
        .chain_block      (chain_block),
        .chan_active      (chan_active),
        .chain_end        (chain_end),
        .ho_we            (ho_we),
        .ho_ch            (ho_ch),
        .ho_block         (ho_block),
        .db_we            (db_we),
        .db_ch            (db_ch),
        .db_base          (db_base),
        .db_bits          (db_bits),
        .sums_valid       (sums_valid),
        .sums_ch          (sums_ch),
        .sums_block       (sums_block),
        .sums             (sums),
        .sums_bit_a       (sums_bit_a),
        .sums_bit_b       (sums_bit_b),
        .sums_code_offset (sums_code_offset),
        .res_valid        (res_valid),
        .res_ch           (res_ch),
        .res_z_code       (res_z_code),
        .res_z_carr       (res_z_carr),
        .res_r_code       (res_r_code),
        .res_r_carr       (res_r_carr),
        .res_code_ok      (res_code_ok),
        .res_carr_ok      (res_carr_ok),
        .res_inv          (res_inv),
        .res_code_offset  (res_code_offset),
        .busy             (packer_busy),
        .mem_csb          (d0_csb),
        .mem_web          (d0_web),
        .mem_addr         (d0_addr),
        .mem_din          (d0_din),
        .mem_dout         (d0_dout)
    );

    sram_512x32 dump0 (.clk(clk_core), .csb(d0_csb), .web(d0_web), .addr(d0_addr), .din(d0_din), .dout(d0_dout));

    // Assistance receiver
    wire         st_valid;
    wire [7:0]   st_type;
    wire [3:0]   st_ch;
    wire [15:0]  st_block;
    wire [255:0] st_payload;
    wire         st_ack;

    assist_receiver assist (
        .clk          (clk_core),
        .rst_n        (core_rst_n),
        .run_start    (run_start),
        .s_tdata      (assist_tdata),
        .s_tvalid     (assist_tvalid),
        .s_tlast      (assist_tlast),
        .s_tready     (assist_tready),
        .st_valid     (st_valid),
        .st_type      (st_type),
        .st_ch        (st_ch),
        .st_block     (st_block),
        .st_payload   (st_payload),
        .st_ack       (st_ack),
        .reject_count (st_reject_count)
    );

    // Filter sequencer and matrix array
    wire         seq_d1_req;
    wire         seq_d1_we;
    wire [8:0]   seq_d1_addr;
    wire [31:0]  seq_d1_wdata;
    wire         seq_d1_gnt;
    wire [1:0]   pkt_ready;
    wire [1:0]   buf_busy;

    wire         mx_cmd_valid;
    wire [78:0]  mx_cmd;
    wire         mx_rsp_valid;
    wire [119:0] mx_rsp;

    filter_sequencer #(
        .LANES (LANES)
    ) seq (
        .clk              (clk_core),
        .rst_n            (core_rst_n),
        .cfg_run          (cfg_run),
        .cfg_replays      (cfg_replays),
        .cfg_chan_enable  (cfg_chan_enable),
        .cfg_q_pos        (cfg_q_pos),
        .cfg_q_vel        (cfg_q_vel),
        .cfg_q_bias       (cfg_q_bias),
        .cfg_q_drift      (cfg_q_drift),
        .cfg_carr_gain    (cfg_carr_gain),
        .cfg_p_init_pos   (cfg_p_init_pos),
        .cfg_p_init_vel   (cfg_p_init_vel),
        .cfg_p_init_bias  (cfg_p_init_bias),
        .cfg_p_init_drift (cfg_p_init_drift),
        .running          (running),
        .run_start        (run_start),
        .block_done       (block_done),
        .block_num        (block_num),
        .capture_gap      (capture_gap),
        .gapfree          (gapfree),
        .st_valid         (st_valid),
        .st_type          (st_type),
        .st_ch            (st_ch),
        .st_block         (st_block),
        .st_payload       (st_payload),
        .st_ack           (st_ack),
        .pass_start       (pass_start),
        .pass_block       (pass_block),
        .run_mask         (run_mask),
        .load_mask        (load_mask),
        .pass_done        (pass_done),
        .ctx_we           (ctx_we),
        .ctx_ch           (ctx_ch),
        .ctx_field        (ctx_field),
        .ctx_wdata        (ctx_wdata),
        .chain_start      (chain_start),
        .chain_block      (chain_block),
        .chan_active      (chan_active),
        .chain_end        (chain_end),
        .ho_we            (ho_we),
        .ho_ch            (ho_ch),
        .ho_block         (ho_block),
        .db_we            (db_we),
        .db_ch            (db_ch),
        .db_base          (db_base),
        .db_bits          (db_bits),
        .res_valid        (res_valid),
        .res_ch           (res_ch),
        .res_z_code       (res_z_code),
        .res_z_carr       (res_z_carr),
        .res_r_code       (res_r_code),
        .res_r_carr       (res_r_carr),
        .res_code_ok      (res_code_ok),
        .res_carr_ok      (res_carr_ok),
        .res_inv          (res_inv),
        .res_code_offset  (res_code_offset),
        .packer_busy      (packer_busy),
        .mx_cmd_valid     (mx_cmd_valid),
        .mx_cmd           (mx_cmd),
        .mx_rsp_valid     (mx_rsp_valid),
        .mx_rsp           (mx_rsp),
        .d1_req           (seq_d1_req),
        .d1_we            (seq_d1_we),
        .d1_addr          (seq_d1_addr),
        .d1_wdata         (seq_d1_wdata),
        .d1_gnt           (seq_d1_gnt),
        .pkt_ready        (pkt_ready),
        .buf_busy         (buf_busy),
        .st_running       (st_running),
        .st_next_block    (st_next_block),
        .st_chan_valid    (st_chan_valid),
        .st_overrun_count (st_overrun_count),
        .st_gap_count     (st_gap_count),
        .st_late_count    (st_late_count),
        .st_drop_count    (st_drop_count),
        .st_skip_count    (st_skip_count),
        .st_epoch_count   (st_epoch_count)
    );

    wire [3:0]  cov_wcsb;
    wire [31:0] cov_waddr;
    wire [127:0] cov_wdata;
    wire [3:0]  cov_rcsb;
    wire [31:0] cov_raddr;
    wire [127:0] cov_rdata;

    matrix_array #(
        .LANES (LANES)
    ) matrix (
        .clk       (clk_core),
        .rst_n     (core_rst_n),
        .scan_en   (scan_en),
        .cmd_valid (mx_cmd_valid),
        .cmd       (mx_cmd),
        .rsp_valid (mx_rsp_valid),
        .rsp       (mx_rsp),
        .mem_wcsb  (cov_wcsb),
        .mem_waddr (cov_waddr),
        .mem_wdata (cov_wdata),
        .mem_rcsb  (cov_rcsb),
        .mem_raddr (cov_raddr),
        .mem_rdata (cov_rdata)
    );

    sram_256x32 cov0 (.clk(clk_core), .wcsb(cov_wcsb[0]), .waddr(cov_waddr[7:0]),   .wdata(cov_wdata[31:0]),   .rcsb(cov_rcsb[0]), .raddr(cov_raddr[7:0]),   .rdata(cov_rdata[31:0]));
    sram_256x32 cov1 (.clk(clk_core), .wcsb(cov_wcsb[1]), .waddr(cov_waddr[15:8]),  .wdata(cov_wdata[63:32]),  .rcsb(cov_rcsb[1]), .raddr(cov_raddr[15:8]),  .rdata(cov_rdata[63:32]));
    sram_256x32 cov2 (.clk(clk_core), .wcsb(cov_wcsb[2]), .waddr(cov_waddr[23:16]), .wdata(cov_wdata[95:64]),  .rcsb(cov_rcsb[2]), .raddr(cov_raddr[23:16]), .rdata(cov_rdata[95:64]));
    sram_256x32 cov3 (.clk(clk_core), .wcsb(cov_wcsb[3]), .waddr(cov_waddr[31:24]), .wdata(cov_wdata[127:96]), .rcsb(cov_rcsb[3]), .raddr(cov_raddr[31:24]), .rdata(cov_rdata[127:96]));

    // Results
    wire         send_d1_req;
    wire [8:0]   send_d1_addr;
    wire         send_d1_gnt;

    result_sender sender (
        .clk       (clk_core),
        .rst_n     (core_rst_n),
        .pkt_ready (pkt_ready),
        .buf_busy  (buf_busy),
        .d1_req    (send_d1_req),
        .d1_addr   (send_d1_addr),
        .d1_gnt    (send_d1_gnt),
        .d1_rdata  (d1_rdata),
        .m_tdata   (result_tdata),
        .m_tvalid  (result_tvalid),
        .m_tlast   (result_tlast),
        .m_tready  (result_tready)
    );

    wire        d1_csb;
    wire        d1_web;
    wire [8:0]  d1_addr;
    wire [31:0] d1_din;
    wire [31:0] d1_dout;

    dump1_port dump1_mux (
        .clk        (clk_core),
        .rst_n      (core_rst_n),
        .corr_req   (corr_d1_req),
        .corr_we    (corr_d1_we),
        .corr_addr  (corr_d1_addr),
        .corr_wdata (corr_d1_wdata),
        .corr_gnt   (corr_d1_gnt),
        .seq_req    (seq_d1_req),
        .seq_we     (seq_d1_we),
        .seq_addr   (seq_d1_addr),
        .seq_wdata  (seq_d1_wdata),
        .seq_gnt    (seq_d1_gnt),
        .send_req   (send_d1_req),
        .send_addr  (send_d1_addr),
        .send_gnt   (send_d1_gnt),
        .rdata      (d1_rdata),
        .mem_csb    (d1_csb),
        .mem_web    (d1_web),
        .mem_addr   (d1_addr),
        .mem_din    (d1_din),
        .mem_dout   (d1_dout)
    );

    sram_512x32 dump1 (.clk(clk_core), .csb(d1_csb), .web(d1_web), .addr(d1_addr), .din(d1_din), .dout(d1_dout));

endmodule
