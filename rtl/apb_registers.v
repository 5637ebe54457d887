// APB register file with the configuration and status crossings. A write to
// any configuration register sends the whole configuration to clk_core with a
// four-phase request and acknowledge, and the registers stay still until it has
// been acknowledged. Status and counters come back the other way through a
// four-phase handshake that repeats without pause.
module apb_registers (
    input  wire         pclk,
    input  wire         rst_n,
    input  wire         psel,
    input  wire         penable,
    input  wire         pwrite,
    input  wire [11:0]  paddr,
    input  wire [31:0]  pwdata,
    output wire [31:0]  prdata,
    output wire         pready,
    output wire         pslverr,
    input  wire         clk_core,
    input  wire         core_rst_n,
    output wire         cfg_run,
    output wire [1:0]   cfg_replays,
    output wire [11:0]  cfg_chan_enable,
    output wire [59:0]  cfg_coh_len,
    output wire [19:0]  cfg_noise_ref,
    output wire [23:0]  cfg_r_code_k,
    output wire [23:0]  cfg_r_carr_k,
    output wire [15:0]  cfg_q_pos,
    output wire [15:0]  cfg_q_vel,
    output wire [15:0]  cfg_q_bias,
    output wire [15:0]  cfg_q_drift,
    output wire [23:0]  cfg_carr_gain,
    output wire [19:0]  cfg_p_init_pos,
    output wire [19:0]  cfg_p_init_vel,
    output wire [19:0]  cfg_p_init_bias,
    output wire [19:0]  cfg_p_init_drift,
    output wire         cfg_pending,
    input  wire         st_running,
    input  wire [15:0]  st_next_block,
    input  wire [11:0]  st_chan_valid,
    input  wire [15:0]  st_overrun_count,
    input  wire [15:0]  st_gap_count,
    input  wire [15:0]  st_reject_count,
    input  wire [15:0]  st_late_count,
    input  wire [15:0]  st_drop_count,
    input  wire [15:0]  st_skip_count,
    input  wire [15:0]  st_epoch_count
);

    // Configuration word: RUN, REPLAYS, CHAN_ENABLE, COH_LEN1:0, NOISE_REF,
    // R_CODE_K, R_CARR_K, Q_POS, Q_VEL, Q_BIAS, Q_DRIFT, CARR_GAIN, P_INIT_*
    localparam CFG_BITS   = 311;
    localparam STAT_BITS  = 142;
    localparam [CFG_BITS-1:0] CFG_RESET = {
        1'b0, 2'd0, 12'd0, 30'h02108421, 30'h02108421, 20'd71680, 24'h03A980, 24'h030000,
        16'd16, 16'd64, 16'd16, 16'd64, 24'hFE7F00,
        20'h40000, 20'h10000, 20'h40000, 20'h10000
    };

    // ---------------------------------------------------------------- pclk

    // Register file
    reg         run;
    reg [1:0]   replays;
    reg [11:0]  chan_enable;
    reg [29:0]  coh_len0;
    reg [29:0]  coh_len1;
    reg [19:0]  noise_ref;
    reg [23:0]  r_code_k;
    reg [23:0]  r_carr_k;
    reg [15:0]  q_pos;
    reg [15:0]  q_vel;
    reg [15:0]  q_bias;
    reg [15:0]  q_drift;
    reg [23:0]  carr_gain;
    reg [19:0]  p_init_pos;
    reg [19:0]  p_init_vel;
    reg [19:0]  p_init_bias;
    reg [19:0]  p_init_drift;

    wire [CFG_BITS-1:0] cfg_word = {
        run, replays, chan_enable, coh_len1, coh_len0, noise_ref, r_code_k,
        r_carr_k, q_pos, q_vel, q_bias, q_drift, carr_gain,
        p_init_pos, p_init_vel, p_init_bias, p_init_drift
    };

    // Status copies
    reg                  status_running;
    reg                  status_pending;
    reg [15:0]           status_next_block;
    reg [11:0]           status_chan_valid;
    reg [15:0]           status_overrun;
    reg [15:0]           status_gap;
    reg [15:0]           status_reject;
    reg [15:0]           status_late;
    reg [15:0]           status_drop;
    reg [15:0]           status_skip;
    reg [15:0]           status_epoch;

    // Handshake state
    reg         cfg_req;
    reg         cfg_send;
    reg         stat_ack;
    reg [1:0]   alive;

    // APB response
    reg         ready_q;
    reg         error_q;
    reg [31:0]  rdata_q;

    wire cfg_ack_p;
    wire stat_req_p;
    wire core_up;

    wire cfg_ack;
    wire core_pending;
    wire core_pending_p;
    wire stat_req;
    wire [STAT_BITS-1:0] stat_held_word;

    // The core is taken to be running until the synchronizer has seen it, so
    // that a presetn alone never makes the core reload. Accesses wait until the
    // synchronizer holds a true value.
    synchronizer #(.STAGES(2), .RESET_VALUE(1'b1)) core_state_sync (
        .clk   (pclk),
        .rst_n (rst_n),
        .d     (core_rst_n),
        .q     (core_up)
    );

    // A core reset that ends while presetn is still low is not seen by
    // core_state_sync, so the core's own pending flag also starts a transfer.
    synchronizer core_pending_sync (
        .clk   (pclk),
        .rst_n (rst_n),
        .d     (core_pending),
        .q     (core_pending_p)
    );

    synchronizer cfg_ack_sync (
        .clk   (pclk),
        .rst_n (rst_n),
        .d     (cfg_ack),
        .q     (cfg_ack_p)
    );

    synchronizer stat_req_sync (
        .clk   (pclk),
        .rst_n (rst_n),
        .d     (stat_req),
        .q     (stat_req_p)
    );

    // Address decode
    wire [9:0] word_addr = paddr[11:2];
    wire       is_cfg    = (word_addr >= 10'd1) & (word_addr <= 10'd16);
    wire       is_id     = (word_addr == 10'd0);
    wire       is_status = (word_addr >= 10'd32) & (word_addr <= 10'd40);

    wire cfg_busy   = core_up & (cfg_req | cfg_ack_p);
    wire serve      = psel & ~ready_q & alive[1];
    wire cfg_write  = pwrite & is_cfg;
    wire hold       = cfg_write & cfg_busy;
    wire done       = serve & ~hold;
    wire write_done = done & cfg_write;

    wire bad = pwrite ? ~is_cfg : (~is_cfg & ~is_id & ~(is_status & core_up));

    reg [31:0] read_value;

    always @(*) begin
        case (word_addr)
            10'd0:   read_value = 32'h56444631;
            10'd1:   read_value = {26'd0, replays, 3'd0, run};
            10'd2:   read_value = {20'd0, chan_enable};
            10'd3:   read_value = {2'd0, coh_len0};
            10'd4:   read_value = {2'd0, coh_len1};
            10'd5:   read_value = {12'd0, noise_ref};
            10'd6:   read_value = {8'd0, r_code_k};
            10'd7:   read_value = {8'd0, r_carr_k};
            10'd8:   read_value = {16'd0, q_pos};
            10'd9:   read_value = {16'd0, q_vel};
            10'd10:  read_value = {16'd0, q_bias};
            10'd11:  read_value = {16'd0, q_drift};
            10'd12:  read_value = {8'd0, carr_gain};
            10'd13:  read_value = {12'd0, p_init_pos};
            10'd14:  read_value = {12'd0, p_init_vel};
            10'd15:  read_value = {12'd0, p_init_bias};
            10'd16:  read_value = {12'd0, p_init_drift};
            10'd32:  read_value = {status_next_block, 14'd0,
                                   status_pending | cfg_send | cfg_req, status_running};
            10'd33:  read_value = {20'd0, status_chan_valid};
            10'd34:  read_value = {16'd0, status_overrun};
            10'd35:  read_value = {16'd0, status_gap};
            10'd36:  read_value = {16'd0, status_reject};
            10'd37:  read_value = {16'd0, status_late};
            10'd38:  read_value = {16'd0, status_drop};
            10'd39:  read_value = {16'd0, status_skip};
            10'd40:  read_value = {16'd0, status_epoch};
            default: read_value = 32'd0;
        endcase
    end

    // Transfers. The response is registered in the setup cycle, so an access
    // that needs no wait ends in its first access cycle.
    always @(posedge pclk or negedge rst_n) begin
        if (!rst_n) begin
            alive   <= 2'b00;
            ready_q <= 1'b0;
            error_q <= 1'b0;
            rdata_q <= 32'd0;
        end else begin
            alive   <= {alive[0], 1'b1};
            ready_q <= done;
            if (done) begin
                error_q <= bad;
                rdata_q <= (pwrite | bad) ? 32'd0 : read_value;
            end
        end
    end

    // Configuration registers
    always @(posedge pclk or negedge rst_n) begin
        if (!rst_n) begin
            {run, replays, chan_enable, coh_len1, coh_len0, noise_ref, r_code_k,
             r_carr_k, q_pos, q_vel, q_bias, q_drift, carr_gain,
             p_init_pos, p_init_vel, p_init_bias, p_init_drift} <= CFG_RESET;
        end else if (write_done) begin
            case (word_addr)
                10'd1:   {replays, run} <= {pwdata[5:4], pwdata[0]};
                10'd2:   chan_enable  <= pwdata[11:0];
                10'd3:   coh_len0     <= pwdata[29:0];
                10'd4:   coh_len1     <= pwdata[29:0];
                10'd5:   noise_ref    <= pwdata[19:0];
                10'd6:   r_code_k     <= pwdata[23:0];
                10'd7:   r_carr_k     <= pwdata[23:0];
                10'd8:   q_pos        <= pwdata[15:0];
                10'd9:   q_vel        <= pwdata[15:0];
                10'd10:  q_bias       <= pwdata[15:0];
                10'd11:  q_drift      <= pwdata[15:0];
                10'd12:  carr_gain    <= pwdata[23:0];
                10'd13:  p_init_pos   <= pwdata[19:0];
                10'd14:  p_init_vel   <= pwdata[19:0];
                10'd15:  p_init_bias  <= pwdata[19:0];
                default: p_init_drift <= pwdata[19:0];
            endcase
        end
    end

    // Configuration request. While the core is in reset the request is dropped
    // and a send is kept pending, so the core reloads everything when it
    // comes out.
    always @(posedge pclk or negedge rst_n) begin
        if (!rst_n) begin
            cfg_req  <= 1'b0;
            cfg_send <= 1'b0;
        end else if (!core_up) begin
            cfg_req  <= 1'b0;
            cfg_send <= 1'b1;
        end else if (cfg_req) begin
            if (cfg_ack_p)
                cfg_req <= 1'b0;
        end else if (!cfg_ack_p && (cfg_send || write_done || core_pending_p)) begin
            cfg_req  <= 1'b1;
            cfg_send <= 1'b0;
        end
    end

    // Status capture. The copies read as zero while the core is in reset.
    always @(posedge pclk or negedge rst_n) begin
        if (!rst_n)
            stat_ack <= 1'b0;
        else
            stat_ack <= stat_req_p;
    end

    always @(posedge pclk or negedge rst_n) begin
        if (!rst_n) begin
            {status_running, status_pending, status_next_block, status_chan_valid,
             status_overrun, status_gap, status_reject, status_late, status_drop,
             status_skip, status_epoch} <= {STAT_BITS{1'b0}};
        end else if (!core_up) begin
            {status_running, status_pending, status_next_block, status_chan_valid,
             status_overrun, status_gap, status_reject, status_late, status_drop,
             status_skip, status_epoch} <= {STAT_BITS{1'b0}};
        end else if (stat_req_p && !stat_ack) begin
            {status_running, status_pending, status_next_block, status_chan_valid,
             status_overrun, status_gap, status_reject, status_late, status_drop,
             status_skip, status_epoch} <= stat_held_word;
        end
    end

    assign prdata  = rdata_q;
    assign pready  = ready_q;
    assign pslverr = error_q;

    // ------------------------------------------------------------ clk_core

    wire cfg_req_c;
    wire stat_ack_c;

    synchronizer cfg_req_sync (
        .clk   (clk_core),
        .rst_n (core_rst_n),
        .d     (cfg_req),
        .q     (cfg_req_c)
    );

    synchronizer stat_ack_sync (
        .clk   (clk_core),
        .rst_n (core_rst_n),
        .d     (stat_ack),
        .q     (stat_ack_c)
    );

    // pclk reset state
    wire apb_up_c;

    synchronizer apb_state_sync (
        .clk   (clk_core),
        .rst_n (core_rst_n),
        .d     (rst_n),
        .q     (apb_up_c)
    );

    // Configuration capture
    reg                cfg_ack_q;
    reg                pending_q;
    reg [2:0]          commit;
    reg [CFG_BITS-1:0] cfg_new;
    reg [CFG_BITS-1:0] cfg_q;

    wire capture = cfg_req_c & ~cfg_ack_q;

    // presetn clears the held word at once, but reaches us only through a
    // synchronizer whose input has the same delay bound as the word. A reset
    // that clears the word before the capture edge is seen by the
    // synchronizer's first flop one edge later at the latest, so the captured
    // word is committed three cycles later, and only if the pclk side stayed
    // out of reset all that time. A presetn that meets a transfer in flight
    // then leaves the old configuration.
    always @(posedge clk_core or negedge core_rst_n) begin
        if (!core_rst_n) begin
            cfg_ack_q <= 1'b0;
            pending_q <= 1'b1;
            commit    <= 3'b000;
            cfg_q     <= CFG_RESET;
        end else begin
            cfg_ack_q <= cfg_req_c;
            commit    <= {commit[1:0] & {2{apb_up_c}}, capture & apb_up_c};
            if (commit[2] & apb_up_c) begin
                pending_q <= 1'b0;
                cfg_q     <= cfg_new;
            end
        end
    end

    always @(posedge clk_core) begin
        if (capture)
            cfg_new <= cfg_word;
    end

    assign cfg_ack = cfg_ack_q;

    assign {cfg_run, cfg_replays, cfg_chan_enable, cfg_coh_len, cfg_noise_ref,
            cfg_r_code_k, cfg_r_carr_k, cfg_q_pos, cfg_q_vel, cfg_q_bias,
            cfg_q_drift, cfg_carr_gain, cfg_p_init_pos, cfg_p_init_vel,
            cfg_p_init_bias, cfg_p_init_drift} = cfg_q;

    assign cfg_pending  = pending_q;
    assign core_pending = pending_q;

    // Status hold
    reg                 stat_req_q;
    reg [STAT_BITS-1:0] stat_held;

    // The request rests low while the pclk side is in reset, so the hold
    // register keeps loading and the first copy after presetn is fresh.
    always @(posedge clk_core or negedge core_rst_n) begin
        if (!core_rst_n)
            stat_req_q <= 1'b0;
        else if (!apb_up_c)
            stat_req_q <= 1'b0;
        else if (stat_req_q == stat_ack_c)
            stat_req_q <= ~stat_req_q;
    end

    always @(posedge clk_core) begin
        if (!stat_req_q && !stat_ack_c)
            stat_held <= {st_running, pending_q, st_next_block, st_chan_valid,
                          st_overrun_count, st_gap_count, st_reject_count,
                          st_late_count, st_drop_count, st_skip_count,
                          st_epoch_count};
    end

    assign stat_req       = stat_req_q;
    assign stat_held_word = stat_held;

endmodule
