// Correlator: twelve channel contexts in flops share one datapath, which
// runs the channels in turn over a ring block at four samples a cycle. Each
// channel slot opens with a 13-cycle context switch, where we store the
// previous channel's end state in dump1 and load the next start state where
// asked, and then runs 1,024 correlation cycles. Early, prompt and late sums
// are kept in part A up to the first code epoch of the block and in part B
// from it on.
module correlator (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         pass_start,
    input  wire [15:0]  pass_block,
    input  wire [11:0]  run_mask,
    input  wire [11:0]  load_mask,
    output wire         pass_done,
    input  wire         ctx_we,
    input  wire [3:0]   ctx_ch,
    input  wire [3:0]   ctx_field,
    input  wire [31:0]  ctx_wdata,
    output wire         rd_en,
    output wire [1:0]   rd_slot,
    output wire [8:0]   rd_addr,
    input  wire [31:0]  rd_data,
    output wire         d1_req,
    output wire         d1_we,
    output wire [8:0]   d1_addr,
    output wire [31:0]  d1_wdata,
    input  wire         d1_gnt,
    input  wire [31:0]  d1_rdata,
    output wire         sums_valid,
    output wire [3:0]   sums_ch,
    output wire [15:0]  sums_block,
    output wire [215:0] sums,
    output wire [7:0]   sums_bit_a,
    output wire [7:0]   sums_bit_b,
    output wire [31:0]  sums_code_offset
);

    // C/A generator
    function [9:0] g1_step;
        input [9:0] g;
        g1_step = {g[8:0], g[2] ^ g[9]};
    endfunction

    function [9:0] g2_step;
        input [9:0] g;
        g2_step = {g[8:0], g[1] ^ g[2] ^ g[5] ^ g[7] ^ g[8] ^ g[9]};
    endfunction

    // G2 phase-selector taps, one bit a stage, from IS-GPS-200 Table 3-Ia.
    // PRN 32 takes stages 4 and 9 as there, and PRN 0 is read as 32.
    function [9:0] prn_taps;
        input [4:0] prn;
        case (prn)
            5'd1:     prn_taps = 10'b0000100010;
            5'd2:     prn_taps = 10'b0001000100;
            5'd3:     prn_taps = 10'b0010001000;
            5'd4:     prn_taps = 10'b0100010000;
            5'd5:     prn_taps = 10'b0100000001;
            5'd6:     prn_taps = 10'b1000000010;
            5'd7:     prn_taps = 10'b0010000001;
            5'd8:     prn_taps = 10'b0100000010;
            5'd9:     prn_taps = 10'b1000000100;
            5'd10:    prn_taps = 10'b0000000110;
            5'd11:    prn_taps = 10'b0000001100;
            5'd12:    prn_taps = 10'b0000110000;
            5'd13:    prn_taps = 10'b0001100000;
            5'd14:    prn_taps = 10'b0011000000;
            5'd15:    prn_taps = 10'b0110000000;
            5'd16:    prn_taps = 10'b1100000000;
            5'd17:    prn_taps = 10'b0000001001;
            5'd18:    prn_taps = 10'b0000010010;
            5'd19:    prn_taps = 10'b0000100100;
            5'd20:    prn_taps = 10'b0001001000;
            5'd21:    prn_taps = 10'b0010010000;
            5'd22:    prn_taps = 10'b0100100000;
            5'd23:    prn_taps = 10'b0000000101;
            5'd24:    prn_taps = 10'b0000101000;
            5'd25:    prn_taps = 10'b0001010000;
            5'd26:    prn_taps = 10'b0010100000;
            5'd27:    prn_taps = 10'b0101000000;
            5'd28:    prn_taps = 10'b1010000000;
            5'd29:    prn_taps = 10'b0000100001;
            5'd30:    prn_taps = 10'b0001000010;
            5'd31:    prn_taps = 10'b0010000100;
            default:  prn_taps = 10'b0100001000;
        endcase
    endfunction

    // Carrier wipe-off of one sample against one tap, as +-m1 +-m2 with
    // m1, m2 in {1, 2, 3, 6}. A tap bit of 1 negates the result, which we
    // fold into the two signs.
    function [4:0] wipe;
        input [1:0] a;
        input [1:0] b;
        input       a_neg;
        input       b_neg;
        input       two_a;
        reg   [3:0] mag_a;
        reg   [3:0] mag_b;
        begin
            mag_a = a[0] ? (two_a ? 4'd6 : 4'd3) : (two_a ? 4'd2 : 4'd1);
            mag_b = b[0] ? (two_a ? 4'd3 : 4'd6) : (two_a ? 4'd1 : 4'd2);
            wipe  = ((a[1] ^ a_neg) ? -{1'b0, mag_a} : {1'b0, mag_a})
                  + ((b[1] ^ b_neg) ? -{1'b0, mag_b} : {1'b0, mag_b});
        end
    endfunction

    // Pass control
    reg         busy;
    reg  [3:0]  chan;
    reg         correlating;
    reg  [9:0]  count;
    reg  [15:0] block;
    reg  [11:0] run_left;
    reg  [11:0] load_left;
    reg         store_prev;
    reg  [3:0]  sel;
    reg  [11:0] read_hot;
    reg  [11:0] write_hot;
    reg         done_pulse;
    reg         sums_pulse;

    wire        last_slot   = (chan == 4'd12);
    wire        switching   = busy & ~correlating;
    wire        active      = correlating & run_left[0];
    wire        cycle_first = (count == 10'd0);
    wire        load_now    = switching & run_left[0] & load_left[0];
    wire        write_back  = switching & store_prev & cycle_first;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            busy        <= 1'b0;
            chan        <= 4'd0;
            correlating <= 1'b0;
            count       <= 10'd0;
            block       <= 16'd0;
            run_left    <= 12'd0;
            load_left   <= 12'd0;
            store_prev  <= 1'b0;
            sel         <= 4'd0;
            read_hot    <= 12'd1;
            write_hot   <= 12'd1;
            done_pulse  <= 1'b0;
            sums_pulse  <= 1'b0;
        end else begin
            done_pulse <= switching & last_slot & (count == 10'd5);
            sums_pulse <= switching & store_prev & (count == 10'd2);

            // The read side maps select 12, after the last slot, to
            // channel 11 as a case on sel would.
            if (switching && count == 10'd4) begin
                sel       <= chan;
                read_hot  <= (chan >= 4'd11) ? 12'h800 : 12'd1 << chan;
                write_hot <= 12'd1 << chan;
            end

            if (!busy) begin
                if (pass_start) begin
                    busy       <= 1'b1;
                    chan       <= 4'd0;
                    count      <= 10'd0;
                    block      <= pass_block;
                    run_left   <= run_mask;
                    load_left  <= load_mask;
                    store_prev <= 1'b0;
                end
            end else if (!correlating) begin
                if (last_slot && count == 10'd5) begin
                    busy <= 1'b0;
                end else if (count == 10'd12) begin
                    correlating <= 1'b1;
                    count       <= 10'd0;
                end else begin
                    count <= count + 10'd1;
                end
            end else begin
                count <= count + 10'd1;
                if (count == 10'd1023) begin
                    correlating <= 1'b0;
                    chan        <= chan + 4'd1;
                    store_prev  <= run_left[0];
                    run_left    <= run_left >> 1;
                    load_left   <= load_left >> 1;
                end
            end
        end
    end

    assign pass_done = done_pulse;

    // Context store and read mux
    wire [2891:0] ctx_all;
    reg  [240:0]  ctx;
    integer       n;

    always @* begin
        ctx = 241'd0;
        for (n = 0; n < 12; n = n + 1)
            ctx = ctx | (ctx_all[241*n +: 241] & {241{read_hot[n]}});
    end

    wire [31:0] sel_carr_phase = ctx[31:0];
    wire [31:0] sel_code_frac  = ctx[63:32];
    wire [30:0] sel_generator  = ctx[94:64];
    wire [12:0] sel_epoch_bit  = ctx[107:95];
    wire [31:0] code_offset    = ctx[139:108];
    wire [31:0] sel_carr_rate  = ctx[171:140];
    wire [31:0] sel_code_rate  = ctx[203:172];
    wire [31:0] code_extra     = ctx[235:204];
    wire [4:0]  sel_prn        = ctx[240:236];

    // Working copy of the selected channel
    // We run the NCO loops on these flops instead of through the context mux.
    // Each cycle they load what the selected context loads at the same edge,
    // and otherwise the mux output, so they match the context once the select
    // has settled (from switch cycle 6 on).
    reg  [31:0] carr_phase;
    reg  [31:0] code_frac;
    reg  [30:0] generator;
    reg  [12:0] epoch_bit;
    reg  [31:0] carr_rate;
    reg  [31:0] code_rate;
    reg  [9:0]  taps;

    wire [31:0] carr_phase_d;
    wire [31:0] code_frac_d;
    wire [30:0] generator_d;
    wire [12:0] epoch_bit_d;
    wire [8:0]  pass_write;
    wire [8:0]  field_sel = (ctx_we && ctx_ch == sel) ? (9'd1 << ctx_field) : 9'd0;
    wire [8:0]  write_sel = field_sel | pass_write;
    wire [31:0] carr_rate_new = write_sel[5] ? ctx_wdata : sel_carr_rate;
    wire [31:0] code_rate_new = write_sel[6] ? ctx_wdata : sel_code_rate;

    always @(posedge clk) begin
        carr_phase  <= write_sel[0] ? carr_phase_d : sel_carr_phase;
        code_frac   <= write_sel[1] ? code_frac_d : sel_code_frac;
        generator   <= write_sel[2] ? generator_d : sel_generator;
        epoch_bit   <= write_sel[3] ? epoch_bit_d : sel_epoch_bit;
        carr_rate   <= carr_rate_new;
        code_rate   <= code_rate_new;
        taps        <= prn_taps(write_sel[8] ? ctx_wdata[4:0] : sel_prn);
    end

    wire [9:0]  g2        = generator[30:21];
    wire [9:0]  g1        = generator[20:11];
    wire [9:0]  chip      = generator[10:1];
    wire        chip_prev = generator[0];
    wire [4:0]  epoch     = epoch_bit[12:8];
    wire [7:0]  bit_index = epoch_bit[7:0];

    // Carrier and code NCOs
    wire [31:0] carr_rate_2 = {carr_rate[30:0], 1'b0};
    wire [31:0] carr_1      = carr_phase + carr_rate;
    wire [31:0] carr_2      = carr_phase + carr_rate_2;
    // Sample 3 adds three terms in carry-save form, so it needs one adder
    wire [31:0] carr_3      = (carr_phase ^ carr_rate ^ carr_rate_2) +
                              {((carr_phase & carr_rate) | (carr_phase & carr_rate_2) | (carr_rate & carr_rate_2)), 1'b0};
    wire [31:0] carr_next   = carr_phase + {carr_rate[29:0], 2'b00};

    wire [32:0] frac_0      = {1'b0, code_frac};
    wire [32:0] code_rate_1 = {1'b0, code_rate};
    wire [32:0] code_rate_2 = {code_rate, 1'b0};
    wire [32:0] frac_1      = frac_0 + code_rate_1;
    wire [32:0] frac_2      = frac_0 + code_rate_2;
    wire [32:0] frac_3      = (frac_0 ^ code_rate_1 ^ code_rate_2) +
                              {((frac_0 & code_rate_1) | (frac_0 & code_rate_2) | (code_rate_1 & code_rate_2)), 1'b0};
    wire [32:0] frac_4      = frac_0 + {code_rate[30:0], 2'b00};

    // Code NCO carry, one cycle ahead
    // The chip and epoch updates take the carry from a flop, so we form next
    // cycle's carry here from flops and write data only. In a run the next
    // fraction is frac_4 without its carry, so we add the rate twice and take
    // that carry back off. In the last switch cycle the next fraction is the
    // working copy, or the write data when the sequencer writes it at that
    // edge. A rate write at the edge likewise replaces the next rate.
    reg         carry;

    wire        ahead_frac_write = field_sel[1] & ~correlating;
    wire [31:0] ahead_base = ahead_frac_write ? ctx_wdata : code_frac;
    wire [31:0] ahead_rate = field_sel[6] ? ctx_wdata : code_rate;
    wire [33:0] ahead_a    = {2'b00, ahead_base};
    wire [33:0] ahead_b    = correlating ? {1'b0, code_rate[30:0], 2'b00} : 34'd0;
    wire [33:0] ahead_c    = {1'b0, ahead_rate[30:0], 2'b00};
    wire [33:0] ahead_sum  = (ahead_a ^ ahead_b ^ ahead_c) +
                             {((ahead_a & ahead_b) | (ahead_a & ahead_c) | (ahead_b & ahead_c)), 1'b0};
    wire        carry_next = ahead_sum[33] | (ahead_sum[32] & ~(correlating & frac_4[32]));

    // Code epochs and the part A/B split
    reg         in_part_b;

    wire        chip_first  = (chip == 10'd0);
    wire        chip_last   = (chip == 10'd1022);
    wire        epoch_0     = chip_first & (code_frac < code_rate);
    wire        epoch_1     = chip_last & frac_1[32];
    wire        epoch_2     = chip_last & frac_2[32] & ~frac_1[32];
    wire        epoch_3     = chip_last & frac_3[32] & ~frac_2[32];
    wire        part_b_in   = in_part_b & ~cycle_first;
    wire [3:0]  part_b;

    assign part_b[0] = part_b_in | epoch_0;
    assign part_b[1] = part_b[0] | epoch_1;
    assign part_b[2] = part_b[1] | epoch_2;
    assign part_b[3] = part_b[2] | epoch_3;

    // Generator and epoch counters for the next cycle
    wire [9:0]  g1_next   = g1_step(g1);
    wire [9:0]  g2_next   = g2_step(g2);
    wire [9:0]  g1_after  = g1_step(g1_next);
    wire [9:0]  g2_after  = g2_step(g2_next);
    wire        chip_0    = g1[9] ^ (^(g2 & taps));
    wire        chip_1    = g1_next[9] ^ (^(g2_next & taps));
    wire        chip_2    = g1_after[9] ^ (^(g2_after & taps));
    wire [9:0]  chip_next = chip_last ? 10'd0 : chip + 10'd1;
    wire        bit_wrap  = (epoch == 5'd19);
    wire        epoch_end = carry & chip_last;
    wire [7:0]  bit_next  = (epoch_end & bit_wrap) ? bit_index + 8'd1 : bit_index;

    wire [30:0] generator_next = {g2_next, g1_next, chip_next, chip_0};
    wire [12:0] epoch_bit_next = {bit_wrap ? 5'd0 : epoch + 5'd1, bit_next};

    // Bit indices of the two parts
    // They are only read with the sums, so we set them a cycle after the
    // epoch flags to keep the bit increment off the code NCO carry.
    reg  [7:0]  bit_a;
    reg  [7:0]  bit_b;
    reg         take_a;
    reg         take_b;
    reg         take_next;
    reg  [7:0]  bit_now;

    wire        epoch_any = epoch_0 | epoch_1 | epoch_2 | epoch_3;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            in_part_b <= 1'b0;
            carry     <= 1'b0;
            take_a    <= 1'b0;
            take_b    <= 1'b0;
            take_next <= 1'b0;
            bit_now   <= 8'd0;
            bit_a     <= 8'd0;
            bit_b     <= 8'd0;
        end else begin
            carry     <= carry_next;
            take_a    <= active & cycle_first;
            take_b    <= active & (cycle_first | (epoch_any & ~part_b_in));
            take_next <= epoch_any & epoch_end & bit_wrap;
            bit_now   <= bit_index;

            if (active)
                in_part_b <= part_b[3];
            if (take_a)
                bit_a <= bit_now;
            if (take_b)
                bit_b <= take_next ? bit_now + 8'd1 : bit_now;
        end
    end

    // Stage 1: phases, code taps and part flags
    reg         s1_valid;
    reg         s1_first;
    reg         s1_high;
    reg  [11:0] s1_phase;
    reg  [3:0]  s1_wrap;
    reg  [3:0]  s1_late;
    reg  [3:0]  s1_part_b;
    reg  [3:0]  s1_chips;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            s1_valid <= 1'b0;
            s1_first <= 1'b0;
        end else begin
            s1_valid <= active;
            s1_first <= active & cycle_first;
        end
    end

    always @(posedge clk) begin
        s1_high   <= count[0];
        s1_phase  <= {carr_3[31:29], carr_2[31:29], carr_1[31:29], carr_phase[31:29]};
        s1_wrap   <= {frac_3[32], frac_2[32], frac_1[32], 1'b0};
        s1_late   <= {frac_3[31], frac_2[31], frac_1[31], frac_0[31]};
        s1_part_b <= part_b;
        s1_chips  <= {chip_2, chip_1, chip_0, chip_prev};
    end

    // Stage 2: this cycle's four samples and the stage 1 flags
    // The ring word for correlation cycle n is on rd_data during cycle n+1.
    // It comes from the ring's read registers at the far end of the die, so
    // we register its half for the cycle before the wipe-off rather than add
    // the whole route and the half select to the wipe-off and the sums.
    reg         s2_valid;
    reg         s2_first;
    reg  [15:0] s2_samples;
    reg  [11:0] s2_phase;
    reg  [3:0]  s2_wrap;
    reg  [3:0]  s2_late;
    reg  [3:0]  s2_part_b;
    reg  [3:0]  s2_chips;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            s2_valid <= 1'b0;
            s2_first <= 1'b0;
        end else begin
            s2_valid <= s1_valid;
            s2_first <= s1_first;
        end
    end

    always @(posedge clk) begin
        s2_samples <= s1_high ? rd_data[31:16] : rd_data[15:0];
        s2_phase   <= s1_phase;
        s2_wrap    <= s1_wrap;
        s2_late    <= s1_late;
        s2_part_b  <= s1_part_b;
        s2_chips   <= s1_chips;
    end

    // Stage 3: wipe-off and four-sample sums of each part
    // Part B is a suffix of the four samples, so each part is summed from
    // its own masked samples as a two-level tree rather than taken from a
    // running sum.
    reg  [83:0] partial;
    reg  [9:0]  value;
    reg  [27:0] in_a;
    reg  [27:0] in_b;
    reg  [3:0]  sample;
    reg  [2:0]  p;
    reg  [2:0]  tap_bits;
    reg         prompt;
    reg         cos_neg;
    reg         sin_neg;
    reg         cos_two;
    integer     k;
    integer     t;

    always @* begin
        partial = 84'd0;
        for (t = 0; t < 6; t = t + 1) begin
            in_a = 28'd0;
            in_b = 28'd0;
            for (k = 0; k < 4; k = k + 1) begin
                sample  = s2_samples[4*k +: 4];
                p       = s2_phase[3*k +: 3];
                cos_neg = p[2] ^ p[1];
                sin_neg = p[2];
                cos_two = ~(p[1] ^ p[0]);

                prompt      = s2_wrap[k] ? s2_chips[2] : s2_chips[1];
                tap_bits[2] = s2_late[k] ? (s2_wrap[k] ? s2_chips[3] : s2_chips[2]) : prompt;
                tap_bits[1] = prompt;
                tap_bits[0] = s2_late[k] ? prompt : (s2_wrap[k] ? s2_chips[1] : s2_chips[0]);

                // wi = si*cos + sq*sin, wq = sq*cos - si*sin
                value[4:0] = wipe(sample[3:2], sample[1:0], cos_neg ^ tap_bits[2-t/2], sin_neg ^ tap_bits[2-t/2], cos_two);
                value[9:5] = wipe(sample[1:0], sample[3:2], cos_neg ^ tap_bits[2-t/2], ~sin_neg ^ tap_bits[2-t/2], cos_two);

                if (s2_part_b[k])
                    in_b[7*k +: 7] = {{2{value[5*(t%2) + 4]}}, value[5*(t%2) +: 5]};
                else
                    in_a[7*k +: 7] = {{2{value[5*(t%2) + 4]}}, value[5*(t%2) +: 5]};
            end

            partial[7*t +: 7]       = (in_a[6:0] + in_a[13:7]) + (in_a[20:14] + in_a[27:21]);
            partial[7*(t + 6) +: 7] = (in_b[6:0] + in_b[13:7]) + (in_b[20:14] + in_b[27:21]);
        end
    end

    reg         s3_valid;
    reg         s3_first;
    reg  [83:0] s3_partial;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            s3_valid <= 1'b0;
            s3_first <= 1'b0;
        end else begin
            s3_valid <= s2_valid;
            s3_first <= s2_first;
        end
    end

    always @(posedge clk) begin
        s3_partial <= partial;
    end

    // Stage 4: accumulation
    wire sums_clk;

    clock_gate sums_gate (
        .clk         (clk),
        .enable      (s3_valid),
        .test_enable (scan_en),
        .gclk        (sums_clk)
    );

    genvar i;
    generate
        for (i = 0; i < 12; i = i + 1) begin : sum
            reg  [17:0] total;
            wire [17:0] addend = {{11{s3_partial[7*i + 6]}}, s3_partial[7*i +: 7]};

            always @(posedge sums_clk) begin
                total <= (s3_first ? 18'd0 : total) + addend;
            end

            assign sums[18*i +: 18] = total;
        end
    endgenerate

    // Context writes
    wire [31:0] ext_data = ctx_we ? ctx_wdata : d1_rdata;

    // Offset write-back
    // We take the offset and extra into flops in switch cycle 0 and write
    // the sum back at the end of cycle 1, which keeps the context mux out of
    // the add. The packer reads the offset with the sums in cycle 3.
    reg         write_back_q;
    reg  [31:0] offset_q;
    reg  [31:0] extra_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            write_back_q <= 1'b0;
        else
            write_back_q <= write_back;
    end

    always @(posedge clk) begin
        if (write_back) begin
            offset_q <= code_offset;
            extra_q  <= code_extra;
        end
    end

    wire [31:0] code_offset_new = offset_q + extra_q;

    assign pass_write[0] = active | (load_now & (count == 10'd8));
    assign pass_write[1] = active | (load_now & (count == 10'd9));
    assign pass_write[2] = (active & carry) | (load_now & (count == 10'd10));
    assign pass_write[3] = (active & epoch_end) | (load_now & (count == 10'd11));
    assign pass_write[4] = write_back_q | (load_now & (count == 10'd12));
    assign pass_write[8:5] = 4'd0;

    assign carr_phase_d = correlating ? carr_next : ext_data;
    assign code_frac_d  = correlating ? frac_4[31:0] : ext_data;
    assign generator_d  = correlating ? generator_next : ext_data[31:1];
    assign epoch_bit_d  = correlating ? epoch_bit_next : ext_data[12:0];

    wire [31:0] code_offset_d = write_back_q ? code_offset_new : ext_data;

    generate
        for (i = 0; i < 12; i = i + 1) begin : channel
            wire [8:0]  field_hit = ctx_we & (ctx_ch == i) ? (9'd1 << ctx_field) : 9'd0;
            wire [8:0]  write     = field_hit | (pass_write & {9{write_hot[i]}});
            wire [31:0] carr_phase_q;
            wire [31:0] code_frac_q;
            wire [30:0] generator_q;
            wire [12:0] epoch_bit_q;
            wire [31:0] code_offset_q;
            wire [31:0] carr_rate_q;
            wire [31:0] code_rate_q;
            wire [31:0] code_extra_q;
            wire [4:0]  prn_q;

            channel_context state (
                .clk           (clk),
                .rst_n         (rst_n),
                .scan_en       (scan_en),
                .write         (write),
                .carr_phase_d  (carr_phase_d),
                .code_frac_d   (code_frac_d),
                .generator_d   (generator_d),
                .epoch_bit_d   (epoch_bit_d),
                .code_offset_d (code_offset_d),
                .carr_rate_d   (ctx_wdata),
                .code_rate_d   (ctx_wdata),
                .code_extra_d  (ctx_wdata),
                .prn_d         (ctx_wdata[4:0]),
                .carr_phase    (carr_phase_q),
                .code_frac     (code_frac_q),
                .generator     (generator_q),
                .epoch_bit     (epoch_bit_q),
                .code_offset   (code_offset_q),
                .carr_rate     (carr_rate_q),
                .code_rate     (code_rate_q),
                .code_extra    (code_extra_q),
                .prn           (prn_q)
            );

            assign ctx_all[241*i +: 241] = {prn_q, code_extra_q, code_rate_q, carr_rate_q, code_offset_q,
                                            epoch_bit_q, generator_q, code_frac_q, carr_phase_q};
        end
    endgenerate

    // State store and load on dump1
    // Stores of the previous channel go out in switch cycles 1 to 5 and
    // loads of the next one in cycles 6 to 10. Read data comes back two
    // cycles after the grant, which is the cycle of the request here.
    reg         d1_req_q;
    reg         d1_we_q;
    reg  [8:0]  d1_addr_q;
    reg  [31:0] d1_wdata_q;
    reg  [31:0] store_word;

    wire        store_slot  = (count < 10'd5);
    wire [2:0]  word_index  = store_slot ? count[2:0] : count[2:0] - 3'd5;
    wire [1:0]  dump_slot   = store_slot ? block[1:0] + 2'd1 : block[1:0];
    wire [8:0]  dump_base   = {1'b0, dump_slot, 6'd0} - {5'd0, dump_slot, 2'd0} + {3'd0, sel, 2'd0} + {5'd0, sel};
    wire        store_issue = switching & store_prev & store_slot;
    wire        load_issue  = switching & run_left[0] & load_left[0] & (count >= 10'd5) & (count < 10'd10);

    always @* begin
        case (word_index)
            3'd0:    store_word = sel_carr_phase;
            3'd1:    store_word = sel_code_frac;
            3'd2:    store_word = {sel_generator, 1'b0};
            3'd3:    store_word = {19'd0, sel_epoch_bit};
            default: store_word = code_offset;
        endcase
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            d1_req_q  <= 1'b0;
            d1_we_q   <= 1'b0;
            d1_addr_q <= 9'd0;
        end else begin
            d1_req_q <= store_issue | load_issue;
            d1_we_q  <= store_issue;
            if (store_issue | load_issue)
                d1_addr_q <= dump_base + {6'd0, word_index};
        end
    end

    always @(posedge clk) begin
        if (store_issue)
            d1_wdata_q <= store_word;
    end

    assign d1_req   = d1_req_q;
    assign d1_we    = d1_we_q;
    assign d1_addr  = d1_addr_q;
    assign d1_wdata = d1_wdata_q;

    // Ring reads
    // The ring returns a word in the third cycle after rd_en and holds it for
    // two cycles, so we ask for word w in the cycle two before correlation
    // cycle 2w, one word every second cycle.
    reg         rd_en_q;
    reg  [8:0]  rd_addr_q;

    wire        read_first = switching & (count == 10'd10);
    wire        read_issue = run_left[0] & (read_first | (switching & count == 10'd12) |
                                             (correlating & count[0] & (count <= 10'd1019)));

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rd_en_q   <= 1'b0;
            rd_addr_q <= 9'd0;
        end else begin
            rd_en_q <= read_issue;
            if (read_issue)
                rd_addr_q <= read_first ? 9'd0 : rd_addr_q + 9'd1;
        end
    end

    assign rd_en   = rd_en_q;
    assign rd_slot = block[1:0];
    assign rd_addr = rd_addr_q;

    // Channel results
    assign sums_valid       = sums_pulse;
    assign sums_ch          = sel;
    assign sums_block       = block;
    assign sums_bit_a       = bit_a;
    assign sums_bit_b       = bit_b;
    assign sums_code_offset = code_offset;

endmodule
