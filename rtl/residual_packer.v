// Residual packer. For every channel's block sums we wipe the data bits, store
// the block sum W in dump0 and, where the channel's interval closes at the
// chain's block, rebuild the coherent sums from dump0 and run the
// discriminators. The arithmetic goes through one pipelined multiply-accumulate
// and one sequential divider, about 165 cycles for a channel.
module residual_packer (
    input  wire         clk,
    input  wire         rst_n,
    input  wire [59:0]  coh_len,
    input  wire [19:0]  noise_ref,
    input  wire [23:0]  r_code_k,
    input  wire [23:0]  r_carr_k,
    input  wire         run_start,
    input  wire         chain_start,
    input  wire [15:0]  chain_block,
    input  wire [11:0]  chan_active,
    input  wire         chain_end,
    input  wire         ho_we,
    input  wire [3:0]   ho_ch,
    input  wire [15:0]  ho_block,
    input  wire         db_we,
    input  wire [3:0]   db_ch,
    input  wire [7:0]   db_base,
    input  wire [31:0]  db_bits,
    input  wire         sums_valid,
    input  wire [3:0]   sums_ch,
    input  wire [15:0]  sums_block,
    input  wire [215:0] sums,
    input  wire [7:0]   sums_bit_a,
    input  wire [7:0]   sums_bit_b,
    input  wire [31:0]  sums_code_offset,
    output wire         res_valid,
    output wire [3:0]   res_ch,
    output wire [23:0]  res_z_code,
    output wire [23:0]  res_z_carr,
    output wire [23:0]  res_r_code,
    output wire [23:0]  res_r_carr,
    output wire         res_code_ok,
    output wire         res_carr_ok,
    output wire [15:0]  res_inv,
    output wire [31:0]  res_code_offset,
    output wire         busy,
    output wire         mem_csb,
    output wire         mem_web,
    output wire [8:0]   mem_addr,
    output wire [31:0]  mem_din,
    input  wire [31:0]  mem_dout
);

    // dump0 regions
    localparam [8:0] BASE_AT     = 9'd288;
    localparam [8:0] PREV_AT     = 9'd360;
    localparam [8:0] DATABITS_AT = 9'd384;
    localparam [8:0] LAST_AT     = 9'd408;

    // Job states
    localparam IDLE  = 2'd0;
    localparam MEM   = 2'd1;
    localparam ARITH = 2'd2;
    localparam DONE  = 2'd3;

    // Memory tags
    localparam T_NONE    = 4'd0;
    localparam T_DB_BASE = 4'd1;
    localparam T_DB_WORD = 4'd2;
    localparam T_PREV_I  = 4'd3;
    localparam T_PREV_Q  = 4'd4;
    localparam T_BASE    = 4'd5;
    localparam T_WM3     = 4'd6;
    localparam T_WM2     = 4'd7;
    localparam T_WM1     = 4'd8;
    localparam T_W0      = 4'd9;

    // Multiply-accumulate operations and result destinations
    localparam OP_NONE = 3'd0;
    localparam OP_LOAD = 3'd1;
    localparam OP_ADD  = 3'd2;
    localparam OP_SUB  = 3'd3;
    localparam OP_SHL  = 3'd4;

    localparam TO_NONE  = 3'd0;
    localparam TO_DEN   = 3'd1;
    localparam TO_NUM   = 3'd2;
    localparam TO_ZCARR = 3'd3;
    localparam TO_N2    = 3'd4;
    localparam TO_NOISE = 3'd5;
    localparam TO_RCODE = 3'd6;
    localparam TO_RCARR = 3'd7;

    // Operand sources
    localparam A_HOLD  = 3'd0;
    localparam A_SHIFT = 3'd1;
    localparam A_DIV   = 3'd2;
    localparam A_NOISE = 3'd3;
    localparam A_RCODE = 3'd4;
    localparam A_RCARR = 3'd5;
    localparam A_ACC   = 3'd6;

    localparam B_HOLD  = 3'd0;
    localparam B_SAME  = 3'd1;
    localparam B_PREV  = 3'd2;
    localparam B_KF    = 3'd3;
    localparam B_TWO_L = 3'd4;
    localparam B_QUOT  = 3'd5;
    localparam B_INVL2 = 3'd6;

    // ------------------------------------------------------------------
    // Job registers

    reg [1:0]   state;
    reg [3:0]   job_ch;
    reg [215:0] sums_q;
    reg [15:0]  job_block;
    reg [7:0]   job_bit_a;
    reg [7:0]   job_bit_b;
    reg [31:0]  job_offset;
    reg         job_record;
    reg         job_fold;
    reg         job_use1;
    reg         job_use2;
    reg         job_zero_base;
    reg         job_prev_ok;
    reg         job_prev_sel;
    reg [4:0]   job_length;
    reg         job_prep;

    reg [5:0]   mem_step;
    reg [2:0]   tap;
    reg [2:0]   phase;
    reg [5:0]   arith_step;

    reg [3:0]   db_hold_ch;
    reg [7:0]   db_hold_base;
    reg [31:0]  db_hold_bits;

    reg [23:0]  acc_sum;
    reg [23:0]  coherent [0:7];
    reg [6:0]   slot_cell;

    // ------------------------------------------------------------------
    // Channel intervals

    reg [191:0] start_block;
    reg [59:0]  length;
    reg [11:0]  full;
    reg [11:0]  closes;
    reg [11:0]  base_zero;
    reg [11:0]  prev_valid;
    reg [11:0]  prev_sel;
    reg [11:0]  seen;
    reg [11:0]  computed;
    reg [15:0]  chain_q;
    reg         walking;
    reg [3:0]   walk_ch;
    reg [11:0]  walk_hot;
    reg [11:0]  test_hot;
    reg [15:0]  test_start;
    reg [4:0]   test_length;
    reg         test_cancel;

    wire [3:0]  look_ch     = walking ? walk_ch : job_ch;

    integer c;
    integer k;

    // Per-channel reads are written as selects on fixed slices, which map to
    // plain multiplexers instead of wide shifters.
    reg [15:0] look_start;
    reg [15:0] walk_start;
    reg [4:0]  field;
    reg [4:0]  job_field;

    always @(*) begin
        look_start = 16'd0;
        walk_start = 16'd0;
        field      = 5'd0;
        job_field  = 5'd0;
        for (k = 0; k < 12; k = k + 1) begin
            if (look_ch == k[3:0])
                look_start = start_block[16*k +: 16];
            if (walk_hot[k]) begin
                walk_start = start_block[16*k +: 16];
                field      = coh_len[5*k +: 5];
            end
            if (job_ch == k[3:0])
                job_field = length[5*k +: 5];
        end
    end

    wire [4:0]  walk_length = (field == 5'd0) ? 5'd1 : (field > 5'd20) ? 5'd20 : field;

    // The walk's selected start and length are registered, and the closing
    // test runs on them a cycle later, to keep the twelve-way select out of
    // the compare.
    always @(posedge clk) begin
        test_start  <= walk_start;
        test_length <= walk_length;
    end

    // Interval age tests. An interval closes once N - s + 1 reaches L, so a
    // length written below the blocks already summed closes it at once. A
    // negative 16-bit age is a start that lies ahead of the chain.
    wire [15:0] close_age   = chain_q - test_start;
    wire        close_now   = ~close_age[15] &
                              ((close_age[14:5] != 10'd0) | (close_age[4:0] >= test_length - 5'd1));
    wire [15:0] chain_less1 = chain_q - 16'd1;
    wire [15:0] chain_less2 = chain_q - 16'd2;
    wire        age_0       = (look_start == chain_q);
    wire        age_1       = (look_start == chain_less1);
    wire        age_2       = (look_start == chain_less2);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            start_block <= 192'd0;
            length      <= {12{5'd1}};
            full        <= 12'd0;
            closes      <= 12'd0;
            base_zero   <= 12'hFFF;
            prev_valid  <= 12'd0;
            prev_sel    <= 12'd0;
            seen        <= 12'd0;
            computed    <= 12'd0;
            chain_q     <= 16'd0;
            walking     <= 1'b0;
            walk_ch     <= 4'd0;
            walk_hot    <= 12'd0;
            test_hot    <= 12'd0;
            test_cancel <= 1'b0;
        end else begin
            // A hand-over or run start in the walk's cycle for a channel
            // clears its closing flag, as it did before the test was delayed.
            test_hot    <= walking ? walk_hot : 12'd0;
            test_cancel <= run_start | (ho_we & (ho_ch == walk_ch));

            if (chain_start) begin
                chain_q  <= chain_block;
                full     <= full & chan_active;
                seen     <= 12'd0;
                computed <= 12'd0;
                walking  <= 1'b1;
                walk_ch  <= 4'd0;
                walk_hot <= 12'd1;
            end

            // Closing test, one channel a cycle
            for (c = 0; c < 12; c = c + 1) begin
                if (test_hot[c]) begin
                    length[5*c +: 5] <= test_length;
                    closes[c]        <= close_now & ~test_cancel;
                end
            end

            if (walking) begin
                walk_ch  <= walk_ch + 4'd1;
                walk_hot <= {walk_hot[10:0], 1'b0};
                if (walk_ch == 4'd11)
                    walking <= 1'b0;
            end

            if (state == DONE) begin
                seen[job_ch] <= 1'b1;
                computed[job_ch] <= job_record;
                if (job_fold)
                    base_zero[job_ch] <= 1'b0;
            end

            // Restart the intervals that closed with this chain
            if (chain_end) begin
                for (c = 0; c < 12; c = c + 1) begin
                    if (closes[c]) begin
                        start_block[16*c +: 16] <= chain_q + 16'd1;
                        full[c]       <= 1'b1;
                        base_zero[c]  <= 1'b1;
                        prev_valid[c] <= computed[c];
                        prev_sel[c]   <= prev_sel[c] ^ computed[c];
                        closes[c]     <= 1'b0;
                    end
                end
            end

            if (ho_we) begin
                for (c = 0; c < 12; c = c + 1)
                    if (ho_ch == c[3:0])
                        start_block[16*c +: 16] <= ho_block;
                full[ho_ch]       <= 1'b1;
                closes[ho_ch]     <= 1'b0;
                base_zero[ho_ch]  <= 1'b1;
                prev_valid[ho_ch] <= 1'b0;
            end

            if (run_start) begin
                start_block <= 192'd0;
                full        <= 12'hFFF;
                closes      <= 12'd0;
                base_zero   <= 12'hFFF;
                prev_valid  <= 12'd0;
            end
        end
    end

    // ------------------------------------------------------------------
    // Job capture

    always @(posedge clk) begin
        if (sums_valid) begin
            sums_q     <= sums;
            job_block  <= sums_block;
            job_bit_a  <= sums_bit_a;
            job_bit_b  <= sums_bit_b;
            job_offset <= sums_code_offset;
        end

        // Flags of the job's channel, the cycle after its sums
        if (job_prep) begin
            job_record    <= closes[job_ch] & full[job_ch];
            job_fold      <= ~seen[job_ch] & (job_block == chain_q) & ~age_0 & ~age_1 & ~age_2;
            job_use1      <= ~age_0;
            job_use2      <= ~age_0 & ~age_1;
            job_zero_base <= base_zero[job_ch];
            job_prev_ok   <= prev_valid[job_ch];
            job_prev_sel  <= prev_sel[job_ch];
            job_length    <= job_field;
        end
    end

    // ------------------------------------------------------------------
    // Sequencing

    reg       busy_q;
    reg       res_valid_q;
    reg       db_pending;
    reg       db_second;

    wire looping  = (mem_step >= 6'd6) & (mem_step <= 6'd47);
    wire mac_idle;
    wire div_busy;
    wire arith_wait;
    wire arith_last;
    wire weak_stop;
    wire advance  = (state == ARITH) & (~arith_wait | (mac_idle & ~div_busy));

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state       <= IDLE;
            job_ch      <= 4'd0;
            job_prep    <= 1'b0;
            mem_step    <= 6'd0;
            tap         <= 3'd0;
            phase       <= 3'd0;
            arith_step  <= 6'd0;
            busy_q      <= 1'b0;
            res_valid_q <= 1'b0;
        end else begin
            job_prep    <= sums_valid;
            res_valid_q <= (state == DONE);

            if (sums_valid) begin
                busy_q <= 1'b1;
                job_ch <= sums_ch;
            end else if (res_valid_q) begin
                busy_q <= 1'b0;
            end

            case (state)
                IDLE: begin
                    mem_step <= 6'd0;
                    tap      <= 3'd0;
                    phase    <= 3'd0;
                    if (job_prep)
                        state <= MEM;
                end

                MEM: begin
                    mem_step <= mem_step + 6'd1;
                    if (looping) begin
                        phase <= (phase == 3'd6) ? 3'd0 : phase + 3'd1;
                        if (phase == 3'd6)
                            tap <= tap + 3'd1;
                    end
                    if (mem_step == 6'd50) begin
                        arith_step <= 6'd0;
                        state <= job_record ? ARITH : DONE;
                    end
                end

                ARITH: begin
                    if (advance) begin
                        arith_step <= arith_step + 6'd1;
                        if (arith_last || weak_stop)
                            state <= DONE;
                    end
                end

                default:
                    state <= IDLE;
            endcase
        end
    end

    assign busy      = busy_q | sums_valid;
    assign res_valid = res_valid_q;

    // ------------------------------------------------------------------
    // Data-bit wipe-off

    reg [7:0]  offset_a;
    reg [7:0]  offset_b;
    reg        bit_a;
    reg        bit_b;

    reg [17:0] part_a;
    reg [17:0] part_b;

    // The parts of a tap are loaded two cycles before its phase 0 and the
    // block sum one cycle before, so neither the tap mux nor the add sits in
    // front of the write data. The data bits settle in mem_step 5, which is
    // why the loop starts at mem_step 6.
    wire [2:0] tap_ahead = (state == IDLE) ? 3'd0 :
                           (state == MEM && looping && phase >= 3'd5) ? tap + 3'd1 : tap;

    always @(posedge clk) begin
        case (tap_ahead)
            3'd0:    begin part_a <= sums_q[17:0];   part_b <= sums_q[125:108]; end
            3'd1:    begin part_a <= sums_q[35:18];  part_b <= sums_q[143:126]; end
            3'd2:    begin part_a <= sums_q[53:36];  part_b <= sums_q[161:144]; end
            3'd3:    begin part_a <= sums_q[71:54];  part_b <= sums_q[179:162]; end
            3'd4:    begin part_a <= sums_q[89:72];  part_b <= sums_q[197:180]; end
            default: begin part_a <= sums_q[107:90]; part_b <= sums_q[215:198]; end
        endcase
    end
    // A negated part is its complement plus one, and both ones go into the
    // same add, so the sum takes one carry chain instead of three.
    wire [18:0] flipped_a = {part_a[17], part_a} ^ {19{bit_a}};
    wire [18:0] flipped_b = {part_b[17], part_b} ^ {19{bit_b}};
    wire [18:0] block_sum = flipped_a + flipped_b + {17'd0, bit_a & bit_b, bit_a ^ bit_b};

    reg  [18:0] block_sum_q;

    always @(posedge clk)
        block_sum_q <= block_sum;

    // ------------------------------------------------------------------
    // dump0 port

    reg        csb_q;
    reg        web_q;
    reg [8:0]  addr_q;
    reg [31:0] din_q;
    reg [3:0]  tag_1;
    reg [3:0]  tag_2;
    reg [3:0]  tag_3;
    reg [2:0]  tap_1;
    reg [2:0]  tap_2;
    reg [2:0]  tap_3;
    reg        read_1;
    reg [31:0] rdata;


    wire [8:0] chan2     = {4'd0, job_ch, 1'b0};
    wire [1:0] now_slot  = chain_q[1:0];
    wire [8:0] prev_at   = job_prev_sel ? LAST_AT : PREV_AT;
    wire [8:0] last_at   = job_prev_sel ? PREV_AT : LAST_AT;

    reg        next_read;
    reg        next_write;
    reg [8:0]  next_addr;
    reg [31:0] next_din;
    reg [3:0]  next_tag;
    reg [1:0]  slot;

    always @(*) begin
        next_read  = 1'b0;
        next_write = 1'b0;
        next_addr  = 9'd0;
        next_din   = {{13{block_sum_q[18]}}, block_sum_q};
        next_tag   = T_NONE;
        slot       = now_slot;

        if (state == MEM) begin
            if (looping) begin
                case (phase)
                    3'd0: slot = job_block[1:0];
                    3'd2: slot = now_slot + 2'd1;
                    3'd3: slot = now_slot + 2'd2;
                    3'd4: slot = now_slot + 2'd3;
                    default: slot = now_slot;
                endcase
                next_addr = {slot, 3'd0} * 9'd9 + {2'd0, slot_cell};
                case (phase)
                    3'd0: next_write = 1'b1;
                    3'd1: begin next_read = 1'b1; next_tag = T_BASE; next_addr = BASE_AT + {2'd0, slot_cell}; end
                    3'd2: begin next_read = 1'b1; next_tag = T_WM3; end
                    3'd3: begin next_read = 1'b1; next_tag = T_WM2; end
                    3'd4: begin next_read = 1'b1; next_tag = T_WM1; end
                    3'd5: begin next_read = 1'b1; next_tag = T_W0; end
                    default: begin
                        next_write = job_fold;
                        next_addr  = BASE_AT + {2'd0, slot_cell};
                        next_din   = {{8{acc_sum[23]}}, acc_sum};
                    end
                endcase
            end else begin
                case (mem_step)
                    6'd0: begin next_read = 1'b1; next_tag = T_DB_BASE; next_addr = DATABITS_AT + chan2 + 9'd1; end
                    6'd1: begin next_read = 1'b1; next_tag = T_DB_WORD; next_addr = DATABITS_AT + chan2; end
                    6'd2: begin next_read = 1'b1; next_tag = T_PREV_I;  next_addr = prev_at + chan2; end
                    6'd3: begin next_read = 1'b1; next_tag = T_PREV_Q;  next_addr = prev_at + chan2 + 9'd1; end
                    6'd48: begin
                        next_write = job_record;
                        next_addr  = last_at + chan2;
                        next_din   = {{8{coherent[2][23]}}, coherent[2]};
                    end
                    6'd49: begin
                        next_write = job_record;
                        next_addr  = last_at + chan2 + 9'd1;
                        next_din   = {{8{coherent[3][23]}}, coherent[3]};
                    end
                    default: ;
                endcase
            end
        end else if (db_pending) begin
            next_write = 1'b1;
            next_addr  = DATABITS_AT + {4'd0, db_hold_ch, db_second};
            next_din   = db_second ? {24'd0, db_hold_base} : db_hold_bits;
        end
    end

    // Data-bit store writes wait for the port, two words each

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            db_pending <= 1'b0;
            db_second  <= 1'b0;
        end else if (db_we) begin
            db_pending <= 1'b1;
            db_second  <= 1'b0;
        end else if (db_pending && state != MEM) begin
            db_second <= ~db_second;
            if (db_second)
                db_pending <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (db_we) begin
            db_hold_ch   <= db_ch;
            db_hold_base <= db_base;
            db_hold_bits <= db_bits;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            csb_q  <= 1'b1;
            web_q  <= 1'b1;
            tag_1  <= T_NONE;
            tag_2  <= T_NONE;
            tag_3  <= T_NONE;
            read_1 <= 1'b0;
        end else begin
            csb_q  <= ~(next_read | next_write);
            web_q  <= ~next_write;
            tag_1  <= next_tag;
            tag_2  <= tag_1;
            tag_3  <= tag_2;
            read_1 <= ~csb_q & web_q;
        end
    end

    always @(posedge clk) begin
        addr_q <= next_addr;
        din_q  <= next_din;
        tap_1  <= tap;
        tap_2  <= tap_1;
        tap_3  <= tap_2;
        if (read_1)
            rdata <= mem_dout;
    end

    assign mem_csb  = csb_q;
    assign mem_web  = web_q;
    assign mem_addr = addr_q;
    assign mem_din  = din_q;

    // ------------------------------------------------------------------
    // Coherent sums

    reg [7:0] spread;
    reg [3:0] shift;

    wire        add_word = (tag_3 == T_W0) | ((tag_3 == T_WM3) & job_fold) |
                           ((tag_3 == T_WM2) & job_use2) | ((tag_3 == T_WM1) & job_use1);
    wire [23:0] acc_next = acc_sum + (add_word ? rdata[23:0] : 24'd0);
    wire [23:0] prev_word = job_prev_ok ? rdata[23:0] : 24'd0;
    wire [23:0] stored    = (tag_3 == T_W0) ? acc_next : prev_word;
    wire [7:0]  stored_spread = stored[23:16] ^ stored[22:15];

    wire [7:0] bit_offset_a = job_bit_a - rdata[7:0];
    wire [7:0] bit_offset_b = job_bit_b - rdata[7:0];

    always @(posedge clk) begin
        if (state == IDLE) begin
            spread <= 8'd0;
            slot_cell   <= job_ch * 7'd6;
        end

        if (looping && phase == 3'd6)
            slot_cell <= slot_cell + 7'd1;

        case (tag_3)
            T_DB_BASE: begin
                offset_a <= bit_offset_a;
                offset_b <= bit_offset_b;
            end
            T_DB_WORD: begin
                bit_a <= (offset_a < 8'd32) & rdata[offset_a[4:0]];
                bit_b <= (offset_b < 8'd32) & rdata[offset_b[4:0]];
            end
            T_BASE:
                acc_sum <= job_zero_base ? 24'd0 : rdata[23:0];
            T_WM3, T_WM2, T_WM1:
                acc_sum <= acc_next;
            default: ;
        endcase

        if (tag_3 == T_W0)
            coherent[tap_3] <= stored;
        if (tag_3 == T_PREV_I)
            coherent[6] <= stored;
        if (tag_3 == T_PREV_Q)
            coherent[7] <= stored;
        if (tag_3 == T_W0 || tag_3 == T_PREV_I || tag_3 == T_PREV_Q)
            spread <= spread | stored_spread;

        if (mem_step == 6'd50)
            shift <= spread[7] ? 4'd8 : spread[6] ? 4'd7 : spread[5] ? 4'd6 :
                     spread[4] ? 4'd5 : spread[3] ? 4'd4 : spread[2] ? 4'd3 :
                     spread[1] ? 4'd2 : spread[0] ? 4'd1 : 4'd0;
    end

    // ------------------------------------------------------------------
    // Discriminator program

    reg [2:0] pick;
    reg [2:0] a_src;
    reg [2:0] b_src;
    reg [2:0] op;
    reg [2:0] dest;
    reg       wait_flag;
    reg       take_code;
    reg       take_inv;
    reg       last_flag;

    assign arith_wait = wait_flag;
    assign arith_last = last_flag;

    always @(*) begin
        pick      = 3'd0;
        a_src     = A_HOLD;
        b_src     = B_HOLD;
        op        = OP_NONE;
        dest      = TO_NONE;
        wait_flag = 1'b0;
        take_code = 1'b0;
        take_inv  = 1'b0;
        last_flag = 1'b0;

        case (arith_step)
            // pe + pl, then pe - pl
            6'd0:  begin pick = 3'd0; a_src = A_SHIFT; b_src = B_SAME; op = OP_LOAD; end
            6'd1:  begin pick = 3'd1; a_src = A_SHIFT; b_src = B_SAME; op = OP_ADD; end
            6'd2:  begin pick = 3'd4; a_src = A_SHIFT; b_src = B_SAME; op = OP_ADD; end
            6'd3:  begin pick = 3'd5; a_src = A_SHIFT; b_src = B_SAME; op = OP_ADD; dest = TO_DEN; end
            6'd4:  begin pick = 3'd0; a_src = A_SHIFT; b_src = B_SAME; op = OP_LOAD; end
            6'd5:  begin pick = 3'd1; a_src = A_SHIFT; b_src = B_SAME; op = OP_ADD; end
            6'd6:  begin pick = 3'd4; a_src = A_SHIFT; b_src = B_SAME; op = OP_SUB; end
            6'd7:  begin pick = 3'd5; a_src = A_SHIFT; b_src = B_SAME; op = OP_SUB; dest = TO_NUM; end
            6'd8:  begin wait_flag = 1'b1; take_code = 1'b1; end

            // pp1 + pp, then 2 * cross
            6'd9:  begin pick = 3'd6; a_src = A_SHIFT; b_src = B_SAME; op = OP_LOAD; end
            6'd10: begin pick = 3'd7; a_src = A_SHIFT; b_src = B_SAME; op = OP_ADD; end
            6'd11: begin pick = 3'd2; a_src = A_SHIFT; b_src = B_SAME; op = OP_ADD; end
            6'd12: begin pick = 3'd3; a_src = A_SHIFT; b_src = B_SAME; op = OP_ADD; dest = TO_DEN; end
            6'd13: begin pick = 3'd3; a_src = A_SHIFT; end
            6'd14: begin pick = 3'd6; a_src = A_SHIFT; b_src = B_PREV; op = OP_LOAD; end
            6'd15: begin op = OP_ADD; end
            6'd16: begin pick = 3'd2; a_src = A_SHIFT; end
            6'd17: begin pick = 3'd7; a_src = A_SHIFT; b_src = B_PREV; op = OP_SUB; end
            6'd18: begin op = OP_SUB; dest = TO_NUM; end
            6'd19: begin wait_flag = 1'b1; end
            6'd20: begin a_src = A_DIV; b_src = B_KF; op = OP_LOAD; dest = TO_ZCARR; end

            // Noise: n2, then pp << 2 sh less n2
            6'd21: begin a_src = A_NOISE; b_src = B_TWO_L; op = OP_LOAD; dest = TO_N2; end
            6'd22: begin pick = 3'd2; a_src = A_SHIFT; b_src = B_SAME; op = OP_LOAD; end
            6'd23: begin pick = 3'd3; a_src = A_SHIFT; b_src = B_SAME; op = OP_ADD; end
            6'd24, 6'd25, 6'd26, 6'd27, 6'd28, 6'd29, 6'd30, 6'd31:
                   begin op = ({1'b0, arith_step[2:0]} < shift) ? OP_SHL : OP_NONE; end
            6'd32: begin a_src = A_NOISE; b_src = B_TWO_L; op = OP_SUB; dest = TO_NOISE; end
            6'd33: begin wait_flag = 1'b1; end

            // Variances
            6'd34: begin take_inv = 1'b1; a_src = A_RCODE; b_src = B_QUOT; op = OP_LOAD; dest = TO_RCODE; end
            6'd35: begin a_src = A_RCARR; b_src = B_QUOT; op = OP_LOAD; end
            6'd36: begin wait_flag = 1'b1; end
            6'd37: begin a_src = A_ACC; b_src = B_INVL2; op = OP_LOAD; dest = TO_RCARR; end
            default: begin wait_flag = 1'b1; last_flag = 1'b1; end
        endcase

        if (state != ARITH) begin
            op   = OP_NONE;
            dest = TO_NONE;
        end
    end

    // ------------------------------------------------------------------
    // Multiply-accumulate

    reg [12:0] kf;
    reg [16:0] invl2;

    always @(*) begin
        case (job_length)
            5'd1:    begin kf = 13'd6936; invl2 = 17'd65536; end
            5'd2:    begin kf = 13'd3468; invl2 = 17'd16384; end
            5'd3:    begin kf = 13'd2312; invl2 = 17'd7282; end
            5'd4:    begin kf = 13'd1734; invl2 = 17'd4096; end
            5'd5:    begin kf = 13'd1387; invl2 = 17'd2621; end
            5'd6:    begin kf = 13'd1156; invl2 = 17'd1820; end
            5'd7:    begin kf = 13'd991;  invl2 = 17'd1337; end
            5'd8:    begin kf = 13'd867;  invl2 = 17'd1024; end
            5'd9:    begin kf = 13'd771;  invl2 = 17'd809; end
            5'd10:   begin kf = 13'd694;  invl2 = 17'd655; end
            5'd11:   begin kf = 13'd631;  invl2 = 17'd542; end
            5'd12:   begin kf = 13'd578;  invl2 = 17'd455; end
            5'd13:   begin kf = 13'd534;  invl2 = 17'd388; end
            5'd14:   begin kf = 13'd495;  invl2 = 17'd334; end
            5'd15:   begin kf = 13'd462;  invl2 = 17'd291; end
            5'd16:   begin kf = 13'd433;  invl2 = 17'd256; end
            5'd17:   begin kf = 13'd408;  invl2 = 17'd227; end
            5'd18:   begin kf = 13'd385;  invl2 = 17'd202; end
            5'd19:   begin kf = 13'd365;  invl2 = 17'd182; end
            default: begin kf = 13'd347;  invl2 = 17'd164; end
        endcase
    end

    wire [23:0] picked  = coherent[pick];
    wire [23:0] scaled  = $signed(picked) >>> shift;
    wire [15:0] operand = scaled[15:0];

    reg signed [28:0] a_op;
    reg signed [17:0] b_op;
    reg        [17:0] b_op_high;
    reg [2:0]  op_1;
    reg [2:0]  op_2;
    reg [2:0]  op_3;
    reg [2:0]  op_4;
    reg [2:0]  op_5;
    reg [2:0]  dest_1;
    reg [2:0]  dest_2;
    reg [2:0]  dest_3;
    reg [2:0]  dest_4;
    reg [2:0]  dest_5;
    reg [2:0]  dest_6;
    reg        [19:0] prod_l0;
    reg        [19:0] prod_l1;
    reg signed [20:0] prod_l2;
    reg signed [21:0] prod_h0;
    reg signed [21:0] prod_h1;
    reg signed [20:0] prod_h2;
    reg        [26:0] low_01;
    reg signed [28:0] high_01;
    reg signed [20:0] low_2;
    reg signed [20:0] high_2;
    reg        [32:0] half_low;
    reg        [32:0] half_high;
    reg        [46:0] prod;
    reg signed [39:0] acc;
    reg        [25:0] n2;

    wire [15:0] quotient;
    wire [15:0] ratio;
    wire        prod_over = ~prod[46] & (prod[45:39] != 7'd0);

    reg        [17:0] b_next;

    // The high products take b from their own flops to halve the load on b.
    // These hold b inverted, as synthesis would merge a plain copy.
    wire       [17:0] b_high = ~b_op_high;

    always @(*) begin
        case (b_src)
            B_SAME:  b_next = {{2{operand[15]}}, operand};
            B_PREV:  b_next = a_op[17:0];
            B_KF:    b_next = {5'd0, kf};
            B_TWO_L: b_next = {12'd0, job_length, 1'b0};
            B_QUOT:  b_next = {2'd0, quotient};
            B_INVL2: b_next = {1'b0, invl2};
            default: b_next = b_op;
        endcase
    end

    always @(posedge clk) begin
        case (a_src)
            A_SHIFT: a_op <= {{13{operand[15]}}, operand};
            A_DIV:   a_op <= {{13{ratio[15]}}, ratio};
            A_NOISE: a_op <= {9'd0, noise_ref};
            A_RCODE: a_op <= {5'd0, r_code_k};
            A_RCARR: a_op <= {5'd0, r_carr_k};
            // R_CARR_K * inv stays below 2^36 because inv is below 4,096
            A_ACC:   a_op <= {1'b0, acc[35:8]};
            default: ;
        endcase

        b_op      <= b_next;
        b_op_high <= ~b_next;

        // Six partial products of a_op in two parts and b_op in three, then
        // two stages of pair sums and the final sum. Every stage holds at
        // most one short array or one adder of the accumulator's length.
        prod_l0   <= a_op[13:0] * b_op[5:0];
        prod_l1   <= a_op[13:0] * b_op[11:6];
        prod_l2   <= $signed({1'b0, a_op[13:0]}) * $signed(b_op[17:12]);
        prod_h0   <= $signed(a_op[28:14]) * $signed({1'b0, b_high[5:0]});
        prod_h1   <= $signed(a_op[28:14]) * $signed({1'b0, b_high[11:6]});
        prod_h2   <= $signed(a_op[28:14]) * $signed(b_high[17:12]);

        low_01    <= {7'd0, prod_l0} + {1'b0, prod_l1, 6'd0};
        high_01   <= {{7{prod_h0[21]}}, prod_h0} + {{1{prod_h1[21]}}, prod_h1, 6'd0};
        low_2     <= prod_l2;
        high_2    <= prod_h2;

        half_low  <= {6'd0, low_01} + {low_2, 12'd0};
        half_high <= {{4{high_01[28]}}, high_01} + {high_2, 12'd0};
        prod      <= {{14{half_low[32]}}, half_low} + {half_high, 14'd0};

        case (op_5)
            // Loads clamp at 2^39 - 1. Only t * INVL2[L] gets there, and r_carr
            // saturates at the same point, so the accumulator stays 40 bits.
            OP_LOAD: acc <= prod_over ? 40'h7F_FFFF_FFFF : prod[39:0];
            OP_ADD, OP_SUB:
                     acc <= acc + ({40{op_5 == OP_SUB}} ^ prod[39:0]) + {39'd0, op_5 == OP_SUB};
            // Beyond 2^36 the noise power only has to stay large, so we stop
            // shifting there instead of widening the accumulator.
            OP_SHL:  acc <= (acc[39:36] != 4'd0) ? acc : {acc[37:0], 2'b00};
            default: ;
        endcase

        if (dest_6 == TO_N2)
            n2 <= acc[25:0];
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            op_1   <= OP_NONE;
            op_2   <= OP_NONE;
            op_3   <= OP_NONE;
            op_4   <= OP_NONE;
            op_5   <= OP_NONE;
            dest_1 <= TO_NONE;
            dest_2 <= TO_NONE;
            dest_3 <= TO_NONE;
            dest_4 <= TO_NONE;
            dest_5 <= TO_NONE;
            dest_6 <= TO_NONE;
        end else begin
            op_1   <= op;
            op_2   <= op_1;
            op_3   <= op_2;
            op_4   <= op_3;
            op_5   <= op_4;
            dest_1 <= dest;
            dest_2 <= dest_1;
            dest_3 <= dest_2;
            dest_4 <= dest_3;
            dest_5 <= dest_4;
            dest_6 <= dest_5;
        end
    end

    assign mac_idle = (op_1 == OP_NONE) & (op_2 == OP_NONE) & (op_3 == OP_NONE) &
                      (op_4 == OP_NONE) & (op_5 == OP_NONE) & (dest_1 == TO_NONE) &
                      (dest_2 == TO_NONE) & (dest_3 == TO_NONE) & (dest_4 == TO_NONE) &
                      (dest_6 == TO_NONE) & (dest_6 == TO_NONE);

    // ------------------------------------------------------------------
    // Divider

    wire [33:0] magnitude = acc[39] ? -acc[33:0] : acc[33:0];
    wire        too_weak      = $signed(acc) <= $signed({18'd0, n2[25:4]});

    reg         weak_q;

    wire        load_den   = (dest_6 == TO_DEN);
    wire        load_num   = (dest_6 == TO_NUM);
    wire        load_noise = (dest_6 == TO_NOISE);

    seq_divider divider (
        .clk        (clk),
        .rst_n      (rst_n),
        .load_den   (load_den | load_noise),
        .den        ((load_noise && acc[39:34] != 6'd0) ? 34'h3_FFFF_FFFF : acc[33:0]),
        .load_num   (load_num | (load_noise & ~too_weak)),
        .rem_init   (load_noise ? {16'd0, n2[25:8]} : {1'b0, magnitude[33:1]}),
        .low_init   (load_noise ? {n2[7:0], 8'd0} : {magnitude[0], 15'd0}),
        .negative   (load_num & acc[39]),
        .busy       (div_busy),
        .quotient   (quotient),
        .ratio      (ratio)
    );

    assign weak_stop = (arith_step == 6'd33) & weak_q;

    // ------------------------------------------------------------------
    // Results

    reg [23:0] z_code;
    reg [23:0] z_carr;
    reg [23:0] r_code;
    reg [23:0] r_carr;
    reg [15:0] inv;
    reg        code_ok;
    reg        carr_ok;

    wire [23:0] ratio_code = {{3{ratio[15]}}, ratio, 5'd0};
    wire        code_high  = (acc[39:31] != 9'd0);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            code_ok <= 1'b0;
            carr_ok <= 1'b0;
            weak_q  <= 1'b0;
        end else begin
            if (job_prep) begin
                code_ok <= 1'b0;
                carr_ok <= 1'b0;
            end
            if (load_noise)
                weak_q <= too_weak;
            if (advance && arith_last) begin
                code_ok <= 1'b1;
                carr_ok <= job_prev_ok;
            end
        end
    end

    always @(posedge clk) begin
        if (job_prep) begin
            z_code <= 24'd0;
            z_carr <= 24'd0;
            r_code <= 24'd0;
            r_carr <= 24'd0;
            inv    <= 16'd0;
        end

        if (advance && take_code)
            z_code <= -ratio_code;
        if (dest_6 == TO_ZCARR)
            z_carr <= -{{3{acc[39]}}, acc[39:19]};
        // The too_weak test keeps the quotient below 4,096, so the 16-bit
        // saturation of the inverse SNR can never act and is left out.
        if (advance && take_inv)
            inv <= quotient;
        if (dest_6 == TO_RCODE)
            r_code <= code_high ? 24'h7F_FFFF : (acc[30:8] == 23'd0) ? 24'd1 : {1'b0, acc[30:8]};
        if (dest_6 == TO_RCARR)
            r_carr <= (acc[38:16] == 23'd0) ? 24'd1 : {1'b0, acc[38:16]};
    end

    assign res_ch          = job_ch;
    assign res_z_code      = z_code;
    assign res_z_carr      = z_carr;
    assign res_r_code      = r_code;
    assign res_r_carr      = r_carr;
    assign res_code_ok     = code_ok;
    assign res_carr_ok     = carr_ok;
    assign res_inv         = inv;
    assign res_code_offset = job_offset;

endmodule
