// Kalman filter datapath: LANES multiply-accumulate lanes over the four
// covariance banks, the state, gain and measurement registers, and the
// reciprocal. We take one instruction a cycle from the sequencer and run it down
// a fixed pipeline, so the sequencer alone decides when a dependent read may
// launch. Stage sN is the N-th register after the instruction arrives (s0 holds
// the instruction itself). The covariance loop is the specification's: the read
// address leaves at s2 (edge 0), read data at s4 (edge 2), the new word at s7
// (edge 5, din0) and the macro write at s8 (edge 6).
//
//   s1  operands of a product that reads no bank word
//   s2  read address; that product in carry-save form
//   s3  its low and high halves added apart
//   s4  the product; read data
//   s5  a read-data product (Ph = P h) in carry-save form; lane results: lres,
//       hold, the old word and step of a covariance write, the gain, the state
//       operands; the fetched word
//   s6  Ph's accumulator; covariance sum; gain register; cross-lane sum in
//       carry-save form; f_los and f_meas; state sum; read responses
//   s7  din0; x
//   s8  cross-lane sum resolved (sacc)
//   s9  Ph; rg, rr and the variance s
//   s10 responses with the NCO words or a skipped update; reciprocal start
//   s11 nu
//
// No stage holds more than one carry-propagate add of up to 37 bits, or a
// carry-save tree; wider sums are split in two halves over two stages.
module matrix_array #(
    parameter LANES = 4
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         cmd_valid,
    input  wire [78:0]  cmd,
    output reg          rsp_valid,
    output reg  [119:0] rsp,
    output wire [3:0]   mem_wcsb,
    output wire [31:0]  mem_waddr,
    output wire [127:0] mem_wdata,
    output wire [3:0]   mem_rcsb,
    output wire [31:0]  mem_raddr,
    input  wire [127:0] mem_rdata
);

    // Instruction fields (mx_cmd)
    localparam F_RADDR  = 0;
    localparam F_WADDR  = 8;
    localparam F_MASK   = 16;
    localparam F_HALF   = 20;
    localparam F_RD     = 21;
    localparam F_DIAG   = 22;
    localparam F_ASEL   = 23;
    localparam F_BSEL   = 26;
    localparam F_IDX    = 29;
    localparam F_RSEL   = 32;
    localparam F_POST   = 33;
    localparam F_SHARED = 37;
    localparam F_EARLY  = 41;
    localparam F_FETCH  = 43;
    localparam F_KIND   = 46;
    localparam F_IMM    = 47;

    localparam A_RD   = 3'd0;
    localparam A_HOLD = 3'd1;
    localparam A_K    = 3'd2;
    localparam A_PH   = 3'd3;
    localparam A_X    = 3'd4;
    localparam A_IMM  = 3'd5;
    localparam A_RR   = 3'd6;

    localparam B_HB    = 3'd0;
    localparam B_HOWN  = 3'd1;
    localparam B_PHJ   = 3'd2;
    localparam B_RECIP = 3'd3;
    localparam B_NU    = 3'd4;
    localparam B_ONE   = 3'd5;
    localparam B_IMM   = 3'd6;

    localparam P_ACCF = 4'd1;
    localparam P_ACC  = 4'd2;
    localparam P_ACCL = 4'd3;
    localparam P_LRES = 4'd4;
    localparam P_DOT  = 4'd5;
    localparam P_LR8  = 4'd6;
    localparam P_KSET = 4'd7;
    localparam P_XUPD = 4'd8;
    localparam P_XTU  = 4'd9;
    localparam P_SUB8 = 4'd10;
    localparam P_ADD  = 4'd11;
    localparam P_COPY = 4'd12;
    localparam P_WX   = 4'd13;
    localparam P_LDX  = 4'd14;
    localparam P_HOLD = 4'd15;

    localparam S_SUMC = 4'd1;
    localparam S_SUMA = 4'd2;
    localparam S_NU   = 4'd3;
    localparam S_SVAL = 4'd4;
    localparam S_RG   = 4'd5;
    localparam S_RR   = 4'd6;
    localparam S_NCO  = 4'd7;
    localparam S_CLRX = 4'd8;

    localparam E_FETCH = 2'd1;
    localparam E_READ  = 2'd2;
    localparam E_RDX   = 2'd3;

    // Sign correction of the twelve radix-4 Booth rows: -2^(24+2k) summed over k
    localparam [47:0] SIGN_FIX = 48'hAAAAAB000000;

    // A product whose multiplicand is a bank word takes its operands at s4
    // instead of s1, so its multiply starts three stages later.
    function is_rdmul;
        input [3:0] post;
        begin
            is_rdmul = (post == P_ACCF) | (post == P_ACC) | (post == P_ACCL);
        end
    endfunction

    // Instruction pipeline
    reg        v0, v1, v2, v3, v4, v5, v6, v7, v8, v9, v10;
    reg [78:0] c0, c1, c2, c3, c4, c5, c6, c7, c8, c9, c10;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            v0  <= 1'b0;
            v1  <= 1'b0;
            v2  <= 1'b0;
            v3  <= 1'b0;
            v4  <= 1'b0;
            v5  <= 1'b0;
            v6  <= 1'b0;
            v7  <= 1'b0;
            v8  <= 1'b0;
            v9  <= 1'b0;
            v10 <= 1'b0;
        end else begin
            v0  <= cmd_valid;
            v1  <= v0;
            v2  <= v1;
            v3  <= v2;
            v4  <= v3;
            v5  <= v4;
            v6  <= v5;
            v7  <= v6;
            v8  <= v7;
            v9  <= v8;
            v10 <= v9;
        end
    end

    always @(posedge clk) begin
        c0  <= cmd;
        c1  <= c0;
        c2  <= c1;
        c3  <= c2;
        c4  <= c3;
        c5  <= c4;
        c6  <= c5;
        c7  <= c6;
        c8  <= c7;
        c9  <= c8;
        c10 <= c9;
    end

    wire [3:0] post0 = c0[F_POST +: 4];
    wire [3:0] post3 = c3[F_POST +: 4];
    wire [3:0] post4 = c4[F_POST +: 4];
    wire [3:0] post5 = c5[F_POST +: 4];
    wire [3:0] post6 = c6[F_POST +: 4];
    wire [3:0] post8 = c8[F_POST +: 4];

    // Shared registers
    reg [255:0] x_state;
    reg [191:0] ph;
    reg [191:0] gain;
    reg [23:0]  f_los [0:2];
    reg [31:0]  f_meas [0:2];
    reg [23:0]  nu;
    reg [35:0]  rg;
    reg [23:0]  rr;
    reg [49:0]  sacc;

    wire [23:0] recip;
    wire [4:0]  lead;
    wire        recip_done;

    wire [95:0] h_bank = {24'h400000, f_los[2], f_los[1], f_los[0]};

    // Position of the gain's rounding bit (its shift is in each lane), from
    // the reciprocal's leading one, which settles long before the gain
    // instructions.
    reg [5:0] kround;

    always @(posedge clk)
        kround <= {1'b0, lead} + 6'd6;

    // Bank read side: address at s2, read data at s4
    reg [3:0]   rcsb_q;
    reg [31:0]  raddr_q;
    reg [3:0]   rd1;
    reg [127:0] rdata_q;

    genvar b;
    generate
        for (b = 0; b < 4; b = b + 1) begin : read_port
            wire half_ok = (LANES == 4) ? 1'b1 : (c1[F_HALF] == (b >= LANES));
            wire [7:0] offset = c1[F_DIAG] ? (b << 1) : 8'd0;

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    rcsb_q[b] <= 1'b1;
                    rd1[b]    <= 1'b0;
                end else begin
                    rcsb_q[b] <= ~(v1 & c1[F_RD] & c1[F_MASK + b] & half_ok);
                    rd1[b]    <= ~rcsb_q[b];
                end
            end

            always @(posedge clk) begin
                raddr_q[8*b +: 8] <= c1[F_RADDR +: 8] | offset;
                if (rd1[b])
                    rdata_q[32*b +: 32] <= mem_rdata[32*b +: 32];
            end
        end
    endgenerate

    assign mem_rcsb  = rcsb_q;
    assign mem_raddr = raddr_q;

    // Bank write side: din0 at s7
    reg [3:0]   wcsb_q;
    reg [31:0]  waddr_q;
    reg [127:0] wdata_q;

    wire [32*LANES-1:0] lane_din;
    wire [LANES-1:0]    lane_active5;
    wire [LANES-1:0]    lane_active6;
    wire [LANES-1:0]    lane_active8;

    wire [3:0] post_w = c6[F_POST +: 4];
    wire       writes6 = (post_w == P_SUB8) | (post_w == P_ADD) | (post_w == P_COPY) | (post_w == P_WX);

    generate
        for (b = 0; b < 4; b = b + 1) begin : write_port
            wire half_ok = (LANES == 4) ? 1'b1 : (c6[F_HALF] == (b >= LANES));
            wire [7:0] offset = c6[F_DIAG] ? (b << 1) : 8'd0;

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n)
                    wcsb_q[b] <= 1'b1;
                else
                    wcsb_q[b] <= ~(v6 & writes6 & c6[F_MASK + b] & half_ok);
            end

            always @(posedge clk) begin
                waddr_q[8*b +: 8]   <= c6[F_WADDR +: 8] | offset;
                wdata_q[32*b +: 32] <= lane_din[32*(b % LANES) +: 32];
            end
        end
    endgenerate

    assign mem_wcsb  = wcsb_q;
    assign mem_waddr = waddr_q;
    assign mem_wdata = wdata_q;

    // Lanes
    wire [50*LANES-1:0] lane_lres;
    wire [24*LANES-1:0] lane_ph;
    wire [24*LANES-1:0] lane_gain;
    wire [32*LANES-1:0] lane_x;

    genvar l, k;
    generate
        for (l = 0; l < LANES; l = l + 1) begin : lane
            localparam [1:0] BASE = l;

            // The half and row bits of s0 choose every register operand, and
            // the gain's shift steers a 48-bit shifter in each lane: odd lanes
            // keep inverted copies of their own, which synthesis does not merge
            // with the shared ones.
            localparam [0:0] FLIP = (l % 2) == 1;
            reg       half0_q;
            reg       rsel0_q;
            reg [5:0] kshift_q;

            always @(posedge clk) begin
                half0_q  <= cmd[F_HALF] ^ FLIP;
                rsel0_q  <= cmd[F_RSEL] ^ FLIP;
                kshift_q <= ({1'b0, lead} + 6'd7) ^ {6{FLIP}};
            end

            wire       half0 = half0_q ^ FLIP;
            wire       rsel0 = rsel0_q ^ FLIP;
            wire [5:0] gshift = kshift_q ^ {6{FLIP}};

            // Bank, own state and activity of the instruction at each stage
            wire [1:0] bank0 = (LANES == 4) ? BASE : (BASE + (half0 ? 2'd2 : 2'd0));
            wire [1:0] bank3 = (LANES == 4) ? BASE : (BASE + (c3[F_HALF] ? 2'd2 : 2'd0));
            wire [1:0] bank4 = (LANES == 4) ? BASE : (BASE + (c4[F_HALF] ? 2'd2 : 2'd0));
            wire [1:0] bank5 = (LANES == 4) ? BASE : (BASE + (c5[F_HALF] ? 2'd2 : 2'd0));
            wire [1:0] bank6 = (LANES == 4) ? BASE : (BASE + (c6[F_HALF] ? 2'd2 : 2'd0));
            wire [1:0] bank8 = (LANES == 4) ? BASE : (BASE + (c8[F_HALF] ? 2'd2 : 2'd0));
            wire [2:0] own0 = {bank0, rsel0};
            wire [2:0] own6 = {bank6, c6[F_RSEL]};
            wire [3:0] mask3 = c3[F_MASK +: 4];
            wire [3:0] mask4 = c4[F_MASK +: 4];
            wire [3:0] mask5 = c5[F_MASK +: 4];
            wire [3:0] mask6 = c6[F_MASK +: 4];
            wire [3:0] mask8 = c8[F_MASK +: 4];
            wire active3 = mask3[bank3] & ((LANES == 4) ? 1'b1 : (c3[F_HALF] == bank3[1]));
            wire active4 = mask4[bank4] & ((LANES == 4) ? 1'b1 : (c4[F_HALF] == bank4[1]));
            wire active5 = mask5[bank5] & ((LANES == 4) ? 1'b1 : (c5[F_HALF] == bank5[1]));
            wire active6 = mask6[bank6] & ((LANES == 4) ? 1'b1 : (c6[F_HALF] == bank6[1]));
            wire active8 = mask8[bank8] & ((LANES == 4) ? 1'b1 : (c8[F_HALF] == bank8[1]));

            assign lane_active5[l] = v5 & active5;
            assign lane_active6[l] = v6 & active6;
            assign lane_active8[l] = v8 & active8;

            // Bank word of this lane at s4. With two lanes the bank comes from
            // the read enables, a register of the lane's own rather than the
            // instruction's half bit, which fans out across the array.
            reg hsel4;

            always @(posedge clk)
                hsel4 <= (LANES == 4) ? 1'b0 : rd1[(l + 2) % 4];

            wire [31:0] read4 = hsel4 ? rdata_q[32*((l + 2) % 4) +: 32] : rdata_q[32*l +: 32];

            // Operands from registers, chosen at s0. Positions enter the
            // multiplier in units of 64.
            wire [31:0] x0      = x_state[32*own0 +: 32];
            wire [31:0] x0_unit = rsel0 ? x0 : {{6{x0[31]}}, x0[31:6]};
            wire [23:0] x0_clip = (x0_unit[31:23] == {9{x0_unit[23]}}) ? x0_unit[23:0] :
                                  {x0_unit[31], {23{~x0_unit[31]}}};
            wire [2:0]  idx0    = c0[F_IDX +: 3];

            reg [23:0] sel_a;
            reg [23:0] sel_b;
            reg [5:0]  shift0;

            always @(*) begin
                case (c0[F_ASEL +: 3])
                    A_K:     sel_a = gain[24*own0 +: 24];
                    A_PH:    sel_a = ph[24*own0 +: 24];
                    A_X:     sel_a = x0_clip;
                    A_IMM:   sel_a = c0[F_IMM +: 24];
                    A_RR:    sel_a = rr;
                    default: sel_a = 24'd0;
                endcase
                case (c0[F_BSEL +: 3])
                    B_HB:    sel_b = h_bank[24*idx0[1:0] +: 24];
                    B_HOWN:  sel_b = h_bank[24*bank0 +: 24];
                    B_PHJ:   sel_b = ph[24*idx0 +: 24];
                    B_RECIP: sel_b = recip;
                    B_NU:    sel_b = nu;
                    B_ONE:   sel_b = 24'd1;
                    B_IMM:   sel_b = c0[F_IMM +: 24];
                    default: sel_b = 24'd0;
                endcase
                case (post0)
                    P_DOT:   shift0 = rsel0 ? 6'd22 : 6'd16;
                    P_LR8:   shift0 = 6'd8;
                    P_XUPD:  shift0 = c0[F_KIND] ? (rsel0 ? 6'd16 : 6'd4) : (rsel0 ? 6'd28 : 6'd16);
                    P_SUB8:  shift0 = 6'd8;
                    default: shift0 = 6'd0;
                endcase
            end

            // Multiplier operands. A read-data product (Ph = P h) loads its
            // multiplier at s4 and takes the bank word as multiplicand; every
            // other product loads both at s1. The sequencer never issues a
            // register product three cycles after a read-data product.
            wire rd_load = v3 & is_rdmul(post3);

            reg [23:0] op_a;
            reg [23:0] op_b;
            reg        op_rnd;
            reg [5:0]  op_pos;
            reg        op_rd;

            // One-hot multiplicand select, registered beside op_rd, so the
            // bank word goes through one AND-OR level on its way to the lane
            reg pick_own;
            reg pick_other;

            always @(posedge clk) begin
                op_rd      <= rd_load;
                pick_own   <= rd_load & ((LANES == 4) | ~rd1[(l + 2) % 4]);
                pick_other <= rd_load & (LANES != 4) & rd1[(l + 2) % 4];
                if (rd_load) begin
                    op_b   <= h_bank[24*c3[F_IDX +: 2] +: 24];
                    op_rnd <= (post3 == P_ACCF);
                    op_pos <= 6'd21;
                end else begin
                    op_a   <= sel_a;
                    op_b   <= sel_b;
                    op_rnd <= (post0 == P_KSET) | (shift0 != 6'd0);
                    op_pos <= (post0 == P_KSET) ? kround : (shift0 - 6'd1);
                end
            end

            // Multiply stage 1: radix-4 Booth rows and a carry-save tree, with
            // the rounding constant as one more row
            wire [23:0] mcand = ({24{pick_own}} & rdata_q[32*l + 8 +: 24]) |
                                ({24{pick_other}} & rdata_q[32*((l + 2) % 4) + 8 +: 24]) |
                                ({24{~op_rd}} & op_a);
            wire [24:0] mplier = {op_b, 1'b0};
            wire [12:0] negs;
            wire [48*14-1:0] rows;

            assign negs[0] = 1'b0;
            for (k = 0; k < 12; k = k + 1) begin : booth
                wire d2  = mplier[2*k + 2];
                wire d1  = mplier[2*k + 1];
                wire d0  = mplier[2*k];
                wire one = d1 ^ d0;
                wire two = (d2 & ~d1 & ~d0) | (~d2 & d1 & d0);
                wire neg = d2 & ~(d1 & d0);
                wire [24:0] pick = ({25{one}} & {mcand[23], mcand}) | ({25{two}} & {mcand, 1'b0});
                wire [24:0] pp   = pick ^ {25{neg}};
                assign negs[k + 1] = neg;
                assign rows[48*k +: 48] = ({23'd0, ~pp[24], pp[23:0]} << (2*k)) |
                                          (({47'd0, negs[k]} << (2*k)) >> 2);
            end
            assign rows[48*12 +: 48] = SIGN_FIX | {25'd0, negs[12], 22'd0};
            assign rows[48*13 +: 48] = {47'd0, op_rnd} << op_pos;

            wire [48*10-1:0] t1;
            wire [48*7-1:0]  t2;
            wire [48*5-1:0]  t3;
            wire [48*4-1:0]  t4;
            wire [48*3-1:0]  t5;
            wire [48*2-1:0]  t6;

            for (k = 0; k < 4; k = k + 1) begin : level1
                assign t1[96*k +: 96] = csa48(rows[144*k +: 48], rows[144*k + 48 +: 48], rows[144*k + 96 +: 48]);
            end
            assign t1[48*8 +: 96] = rows[48*12 +: 96];
            for (k = 0; k < 3; k = k + 1) begin : level2
                assign t2[96*k +: 96] = csa48(t1[144*k +: 48], t1[144*k + 48 +: 48], t1[144*k + 96 +: 48]);
            end
            assign t2[48*6 +: 48] = t1[48*9 +: 48];
            for (k = 0; k < 2; k = k + 1) begin : level3
                assign t3[96*k +: 96] = csa48(t2[144*k +: 48], t2[144*k + 48 +: 48], t2[144*k + 96 +: 48]);
            end
            assign t3[48*4 +: 48] = t2[48*6 +: 48];
            assign t4[0 +: 96]    = csa48(t3[0 +: 48], t3[48 +: 48], t3[96 +: 48]);
            assign t4[96 +: 96]   = t3[144 +: 96];
            assign t5[0 +: 96]    = csa48(t4[0 +: 48], t4[48 +: 48], t4[96 +: 48]);
            assign t5[96 +: 48]   = t4[144 +: 48];
            assign t6             = csa48(t5[0 +: 48], t5[48 +: 48], t5[96 +: 48]);

            reg [47:0] ms;
            reg [47:0] mc;

            always @(posedge clk) begin
                ms <= t6[0 +: 48];
                mc <= t6[48 +: 48];
            end

            // Multiply stage 2, in two halves: register products at s4
            reg [24:0] m_lo;
            reg [23:0] m_hi;
            reg [47:0] prod;

            always @(posedge clk) begin
                m_lo <= {1'b0, ms[23:0]} + {1'b0, mc[23:0]};
                m_hi <= ms[47:24] + mc[47:24];
                prod <= {m_hi + {23'd0, m_lo[24]}, m_lo[23:0]};
            end

            // Ph accumulates four read-data products in carry-save form (s6),
            // then resolves its top 26 bits in two steps (s7, s8) and
            // saturates (s9).
            reg  [47:0] acc_s;
            reg  [47:0] acc_c;
            wire [95:0] acc_t = csa48(acc_s, acc_c, ms);
            wire [95:0] acc_n = csa48(acc_t[0 +: 48], acc_t[48 +: 48], mc);
            reg         acc_cy;
            reg  [25:0] acc_hi;
            reg  [25:0] acc_top;

            wire [22:0] acc_lo = {1'b0, acc_s[21:0]} + {1'b0, acc_c[21:0]};

            always @(posedge clk) begin
                if (v5 && post5 == P_ACCF) begin
                    acc_s <= ms;
                    acc_c <= mc;
                end else if (v5 && (post5 == P_ACC || post5 == P_ACCL)) begin
                    acc_s <= acc_n[0 +: 48];
                    acc_c <= acc_n[48 +: 48];
                end
                acc_cy  <= acc_lo[22];
                acc_hi  <= acc_s[47:22] + acc_c[47:22];
                acc_top <= acc_hi + {25'd0, acc_cy};
            end

            // Ph = s24(rnd(sum, 22)); the rounding constant came with the first product
            assign lane_ph[24*l +: 24] = (acc_top[25:23] == {3{acc_top[23]}}) ? acc_top[23:0] :
                                         {acc_top[25], {23{~acc_top[25]}}};

            // Lane results at s5
            reg  [49:0] lres;
            reg  [23:0] gain_q;
            reg  [34:0] p_old;
            reg  [34:0] p_step;
            reg         p_carry;
            reg  [23:0] hold;

            wire [47:0] prod_sr8  = {{8{prod[47]}}, prod[47:8]};
            wire [47:0] prod_sr16 = {{16{prod[47]}}, prod[47:16]};
            wire [47:0] prod_sr22 = {{22{prod[47]}}, prod[47:22]};

            // Gain, s24(rnd(Ph recip, e + 7)), written at s6
            wire [47:0] gain_shifted = $signed(prod) >>> gshift;
            wire [23:0] gain_sat     = (gain_shifted[47:23] == {25{gain_shifted[23]}}) ? gain_shifted[23:0] :
                                       {gain_shifted[47], {23{~gain_shifted[47]}}};

            // x step, s32(rnd(K nu, xs)); the rounding bit came with the product
            wire [43:0] x_shifted = (c4[F_KIND] == c4[F_RSEL]) ? {{12{prod[47]}}, prod[47:16]} :
                                    c4[F_RSEL] ? {{24{prod[47]}}, prod[47:28]} : prod[47:4];
            wire [31:0] x_step    = (x_shifted[43:31] == {13{x_shifted[31]}}) ? x_shifted[31:0] :
                                    {x_shifted[43], {31{~x_shifted[43]}}};

            // State operands at s5: x + step, x_even + x_odd, or a loaded
            // word plus 0. The operand selects are decoded a stage ahead, one
            // copy for each operand (the second inverted, so that synthesis
            // keeps both).
            // The state index within the lane takes the same care.
            reg xa_tu, xa_ld, xb_tu_n, xb_ld_n;
            reg xa_half, xa_odd, xb_half_n;

            always @(posedge clk) begin
                xa_tu     <= active3 & (post3 == P_XTU);
                xa_ld     <= active3 & (post3 == P_LDX);
                xb_tu_n   <= ~(active3 & (post3 == P_XTU));
                xb_ld_n   <= ~(active3 & (post3 == P_LDX));
                xa_half   <= active3 & c3[F_HALF];
                xa_odd    <= active3 & c3[F_RSEL];
                xb_half_n <= ~(active3 & c3[F_HALF]);
            end

            wire [1:0]  xbank_a = (LANES == 4) ? BASE : (BASE + (xa_half ? 2'd2 : 2'd0));
            wire [1:0]  xbank_b = (LANES == 4) ? BASE : (BASE + (xb_half_n ? 2'd0 : 2'd2));
            wire [31:0] x4      = x_state[32*{xbank_a, xa_odd} +: 32];
            wire [31:0] x4_even = x_state[64*xbank_a +: 32];
            wire [31:0] x4_odd  = x_state[64*xbank_b + 32 +: 32];
            reg  [31:0] x_a;
            reg  [31:0] x_b;

            // The covariance step, clipped to 34 bits: any clipped step
            // saturates the sum the same way as the full one.
            wire [39:0] fine     = prod[47:8];
            wire [33:0] fine_cl  = (fine[39:33] == {7{fine[33]}}) ? fine[33:0] : {fine[39], {33{~fine[39]}}};
            wire [32:0] hold_sum = {read4[31], read4} + 33'd2048;
            wire [23:0] add_term = (c4[F_ASEL +: 3] == A_HOLD) ? hold : c4[F_IMM +: 24];
            wire [31:0] old4     = c4[F_RD] ? read4 : c4[F_IMM +: 32];

            always @(posedge clk) begin
                if (v4 && (post4 == P_LRES || post4 == P_DOT || post4 == P_LR8))
                    lres <= !active4          ? 50'd0 :
                            (post4 == P_LRES) ? {{2{prod[47]}}, prod} :
                            (post4 == P_LR8)  ? {{2{prod[47]}}, prod_sr8} :
                            c4[F_RSEL]        ? {{2{prod[47]}}, prod_sr22} : {{2{prod[47]}}, prod_sr16};
                gain_q <= gain_sat;
                x_a     <= xa_tu ? x4_even : xa_ld ? old4 : x4;
                x_b     <= !xb_tu_n ? x4_odd : !xb_ld_n ? 32'd0 : x_step;
                // The old word, or the word a copy or a state load moves
                p_old   <= {{3{old4[31]}}, old4};
                p_step  <= (post4 == P_SUB8) ? ~{fine_cl[33], fine_cl} :
                           (post4 == P_ADD)  ? {{11{add_term[23]}}, add_term} : 35'd0;
                p_carry <= (post4 == P_SUB8);
                if (v4 && active4 && post4 == P_HOLD)
                    hold <= {{3{hold_sum[32]}}, hold_sum[32:12]};
            end

            assign lane_lres[50*l +: 50] = lres;

            assign lane_gain[24*l +: 24] = gain_q;

            // Covariance word at s6 (sum) and s7 (saturation, clamp and din0).
            // A copy passes through the sum unclamped.
            reg  [34:0] p_sum;
            reg         clamp6;

            wire [7:0] waddr5 = c5[F_WADDR +: 8] | (c5[F_DIAG] ? {5'd0, bank5, 1'b0} : 8'd0);


            always @(posedge clk) begin
                p_sum  <= p_old + p_step + {34'd0, p_carry};
                clamp6 <= (waddr5[7:4] == 4'd0) & (waddr5[2:0] == {bank5, waddr5[3]}) & (post5 != P_COPY);
            end

            wire        above = ~p_sum[34] & ((|p_sum[33:29]) | (p_sum[28] & (|p_sum[27:0])));
            wire [31:0] p_sat = (p_sum[34:31] == {4{p_sum[31]}}) ? p_sum[31:0] : {p_sum[34], {31{~p_sum[34]}}};
            wire [31:0] p_fix = !clamp6   ? p_sat :
                                p_sum[34] ? 32'd0 :
                                above     ? 32'd268435456 : p_sum[31:0];

            wire [31:0] x6 = x_state[32*own6 +: 32];

            assign lane_din[32*l +: 32] = (post6 == P_WX) ? x6 : p_fix;

            // State sum at s6, saturated into x at s7
            reg [32:0] x_sum;

            always @(posedge clk)
                x_sum <= {x_a[31], x_a} + {x_b[31], x_b};

            assign lane_x[32*l +: 32] = (x_sum[32] == x_sum[31]) ? x_sum[31:0] : {x_sum[32], {31{~x_sum[32]}}};
        end
    endgenerate

    // State, Ph and gain registers, each written by the lane of its bank
    genvar i;
    generate
        for (i = 0; i < 8; i = i + 1) begin : state
            localparam LANE = (i / 2) % LANES;
            localparam [0:0] HALF = ((i / 2) / LANES) == 1;
            localparam [0:0] ODD = (i % 2) == 1;
            wire mine5 = lane_active5[LANE] & (c5[F_HALF] == HALF) & (c5[F_RSEL] == ODD);
            wire mine6 = lane_active6[LANE] & (c6[F_HALF] == HALF) & (c6[F_RSEL] == ODD);
            wire mine8 = lane_active8[LANE] & (c8[F_HALF] == HALF) & (c8[F_RSEL] == ODD);

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    x_state[32*i +: 32] <= 32'd0;
                end else if (v6 && c6[F_SHARED +: 4] == S_CLRX) begin
                    x_state[32*i +: 32] <= 32'd0;
                end else if (mine6 && (post6 == P_XUPD || post6 == P_LDX)) begin
                    x_state[32*i +: 32] <= lane_x[32*LANE +: 32];
                end else if (lane_active6[LANE] && (c6[F_HALF] == HALF) && post6 == P_XTU && !ODD) begin
                    x_state[32*i +: 32] <= lane_x[32*LANE +: 32];
                end
            end

            always @(posedge clk) begin
                if (mine8 && post8 == P_ACCL)
                    ph[24*i +: 24] <= lane_ph[24*LANE +: 24];
                if (mine5 && post5 == P_KSET)
                    gain[24*i +: 24] <= lane_gain[24*LANE +: 24];
            end
        end
    endgenerate

    // Measurement registers from bank reads: the word at s5, the registers at s6
    reg  [31:0] fetched;
    wire [2:0]  fetch5  = c5[F_FETCH +: 3];
    wire [1:0]  early5  = c5[F_EARLY +: 2];
    wire [2:0]  meas5   = fetch5 - 3'd3;
    wire [23:0] los_neg = 24'd0 - fetched[23:0];

    always @(posedge clk) begin
        fetched <= rdata_q[32*c4[F_IDX +: 2] +: 32];
        if (v5 && early5 == E_FETCH) begin
            if (fetch5 < 3'd3)
                f_los[fetch5[1:0]] <= los_neg;
            else
                f_meas[meas5[1:0]] <= fetched;
        end
    end

    // Cross-lane sum in carry-save form at s6, resolved in two halves at s8
    reg  [49:0] sum_s;
    reg  [49:0] sum_c;
    reg  [25:0] sum_lo;
    reg  [24:0] sum_hi;

    wire [3:0]   shared5 = c5[F_SHARED +: 4];
    wire [3:0]   shared8 = c8[F_SHARED +: 4];
    wire [3:0]   shared9 = c9[F_SHARED +: 4];
    wire [3:0]   shared10 = c10[F_SHARED +: 4];
    reg  [49:0] fold_s;
    reg  [49:0] fold_c;
    reg  [99:0] fold_t;
    integer n;

    always @(*) begin
        fold_s = (shared5 == S_SUMA) ? sum_s : 50'd0;
        fold_c = (shared5 == S_SUMA) ? sum_c : 50'd0;
        for (n = 0; n < LANES; n = n + 1) begin
            fold_t = csa50(fold_s, fold_c, lane_lres[50*n +: 50]);
            fold_s = fold_t[49:0];
            fold_c = fold_t[99:50];
        end
    end

    always @(posedge clk) begin
        if (v5 && (shared5 == S_SUMC || shared5 == S_SUMA)) begin
            sum_s <= fold_s;
            sum_c <= fold_c;
        end
        sum_lo <= {1'b0, sum_s[24:0]} + {1'b0, sum_c[24:0]};
        sum_hi <= sum_s[49:25] + sum_c[49:25];
        sacc   <= {sum_hi + {24'd0, sum_lo[25]}, sum_lo[24:0]};
    end

    // Shared work on sacc at s9 and later
    // nu = c24(z + y - h.x): z + y follows the kind of the instruction at s7,
    // so it is the update's own at s8; then the difference in two halves.
    reg  [35:0] zy;
    reg  [26:0] nu_lo;
    reg  [24:0] nu_hi;
    reg  [50:0] nu_full;

    wire [35:0] z_ext  = {{12{f_meas[0][23]}}, f_meas[0][23:0]};
    wire [35:0] y_ext  = c7[F_KIND] ? {{4{f_meas[2][31]}}, f_meas[2]} : ~{{2{f_meas[2][31]}}, f_meas[2], 2'd0};
    wire [50:0] zy_ext = {{15{zy[35]}}, zy};
    wire [50:0] sacc_n = ~{sacc[49], sacc};

    always @(posedge clk) begin
        zy      <= z_ext + y_ext + {35'd0, ~c7[F_KIND]};
        nu_lo   <= {1'b0, zy_ext[25:0]} + {1'b0, sacc_n[25:0]} + 27'd1;
        nu_hi   <= zy_ext[50:26] + sacc_n[50:26];
        nu_full <= {nu_hi + {24'd0, nu_lo[26]}, nu_lo[25:0]};
        if (v10 && shared10 == S_NU)
            nu <= (nu_full[50:23] == {28{nu_full[23]}}) ? nu_full[23:0] : {nu_full[50], {23{~nu_full[50]}}};
    end

    // s = rnd(sacc, 22) + r, then the reciprocal when s > 0
    reg  [31:0] s_value;
    wire        s_pos   = ~s_value[31] & (|s_value[30:0]);
    wire        s_start = v9 && shared9 == S_SVAL && s_pos;

    // The rounding carry sacc[21] enters both operands' extra low bit, so the
    // sum stays a two-input add.
    wire [32:0] s_sum = {{4{sacc[49]}}, sacc[49:22], sacc[21]} + {8'd0, f_meas[1][23:0], sacc[21]};

    always @(posedge clk) begin
        if (v8 && shared8 == S_SVAL)
            s_value <= s_sum[32:1];
        if (v8 && shared8 == S_RG)
            rg <= sacc[35:0];
        if (v8 && shared8 == S_RR)
            rr <= (sacc[49:23] == {27{sacc[23]}}) ? sacc[23:0] : {sacc[49], {23{~sacc[49]}}};
    end

    // NCO words from rg, rr and the channel's rows. Each term is registered
    // every cycle, since rg and rr settle well before the NCO step reads them.
    reg  [36:0] pull_sum;
    reg  [23:0] pull;
    reg  [15:0] pull_round;
    reg  [22:0] rr_round;
    reg  [31:0] code_extra;
    reg  [31:0] carr_rate;
    reg  [31:0] code_rate;

    wire [23:0] pull_neg = 24'd0 - pull_sum[23:0];
    wire [23:0] pull_up  = pull + 24'd128;
    wire [24:0] rr_up    = {rr[23], rr} + 25'd2;

    always @(posedge clk) begin
        pull_sum   <= {rg[35], rg} + {{3{f_meas[2][31]}}, f_meas[2], 2'd0};
        // pull = clip(-pull_sum, -2^22, 2^22)
        pull       <= ($signed(pull_sum) < -37'sd4194304) ? 24'd4194304 :
                      ($signed(pull_sum) > 37'sd4194304)  ? 24'hc00000 : pull_neg;
        pull_round <= pull_up[23:8];
        rr_round   <= rr_up[24:2];
        code_extra <= {{16{pull_round[15]}}, pull_round} - {{9{rr_round[22]}}, rr_round};
        carr_rate  <= f_meas[0] + sacc[31:0];
        code_rate  <= f_meas[1] + code_extra;
    end

    reciprocal recip_unit (
        .clk   (clk),
        .rst_n (rst_n),
        .start (s_start),
        .value (s_value),
        .done  (recip_done),
        .recip (recip),
        .lead  (lead)
    );

    // Responses: bank and state reads at s6, NCO words and a skipped update at s10
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            rsp_valid <= 1'b0;
        else
            rsp_valid <= (v5 && (early5 == E_READ || early5 == E_RDX)) ||
                         (v9 && (shared9 == S_NCO || (shared9 == S_SVAL && !s_pos))) ||
                         recip_done;
    end

    always @(posedge clk) begin
        if (v5 && early5 == E_READ)
            rsp <= {88'd0, fetched};
        else if (v5 && early5 == E_RDX)
            rsp <= {56'd0, x_state[64*c5[F_IDX +: 2] +: 64]};
        else if (v9 && shared9 == S_NCO)
            rsp <= {rr, code_extra, code_rate, carr_rate};
        else if (v9 && shared9 == S_SVAL)
            rsp <= {119'd0, !s_pos};
        else if (recip_done)
            rsp <= 120'd0;
    end

    // Three-input carry-save adders: {carry, sum}
    function [95:0] csa48;
        input [47:0] p;
        input [47:0] q;
        input [47:0] r;
        reg   [47:0] maj;
        begin
            maj   = (p & q) | (p & r) | (q & r);
            csa48 = {maj[46:0], 1'b0, p ^ q ^ r};
        end
    endfunction

    function [99:0] csa50;
        input [49:0] p;
        input [49:0] q;
        input [49:0] r;
        reg   [49:0] maj;
        begin
            maj   = (p & q) | (p & r) | (q & r);
            csa50 = {maj[48:0], 1'b0, p ^ q ^ r};
        end
    endfunction

endmodule
