// APB registers testbench: accesses, errors, wait states and both crossings
`timescale 1ns/1ps
module tb_apb_registers;

    reg         pclk = 1'b0;
    reg         clk_core = 1'b0;
    reg         presetn = 1'b0;
    reg         rst_core_n = 1'b0;
    reg         psel = 1'b0;
    reg         penable = 1'b0;
    reg         pwrite = 1'b0;
    reg  [11:0] paddr = 12'd0;
    reg  [31:0] pwdata = 32'd0;
    wire [31:0] prdata;
    wire        pready;
    wire        pslverr;
    wire        apb_rst_n;
    wire        core_rst_n;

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
    wire        cfg_pending;

    reg  [15:0] st_count = 16'd0;
    reg         st_hold = 1'b0;

    always #12.5 pclk = ~pclk;
    always #6.6665 clk_core = ~clk_core;

    // The status inputs change in every clk_core cycle, except where a check
    // reads a copy of them and holds them still
    always @(posedge clk_core)
        if (!st_hold)
            st_count <= st_count + 16'd1;

    reset_synchronizer apb_sync (.clk(pclk), .rst_in_n(presetn), .scan_mode(1'b0), .rst_out_n(apb_rst_n));
    reset_synchronizer core_sync (.clk(clk_core), .rst_in_n(rst_core_n), .scan_mode(1'b0), .rst_out_n(core_rst_n));

    apb_registers dut (
        .pclk(pclk), .rst_n(apb_rst_n), .psel(psel), .penable(penable), .pwrite(pwrite),
        .paddr(paddr), .pwdata(pwdata), .prdata(prdata), .pready(pready), .pslverr(pslverr),
        .clk_core(clk_core), .core_rst_n(core_rst_n),
        .cfg_run(cfg_run), .cfg_replays(cfg_replays), .cfg_chan_enable(cfg_chan_enable),
        .cfg_coh_len(cfg_coh_len), .cfg_noise_ref(cfg_noise_ref), .cfg_r_code_k(cfg_r_code_k),
        .cfg_r_carr_k(cfg_r_carr_k), .cfg_q_pos(cfg_q_pos), .cfg_q_vel(cfg_q_vel),
        .cfg_q_bias(cfg_q_bias), .cfg_q_drift(cfg_q_drift), .cfg_carr_gain(cfg_carr_gain),
        .cfg_p_init_pos(cfg_p_init_pos), .cfg_p_init_vel(cfg_p_init_vel),
        .cfg_p_init_bias(cfg_p_init_bias), .cfg_p_init_drift(cfg_p_init_drift),
        .cfg_pending(cfg_pending),
        .st_running(st_count[0]), .st_next_block(st_count), .st_chan_valid(st_count[11:0] ^ 12'hA5A),
        .st_overrun_count(st_count + 16'd1), .st_gap_count(st_count + 16'd2),
        .st_reject_count(st_count + 16'd3), .st_late_count(st_count + 16'd4),
        .st_drop_count(st_count + 16'd5), .st_skip_count(st_count + 16'd6),
        .st_epoch_count(st_count + 16'd7)
    );

    integer errors = 0;
    integer checks = 0;
    integer waits;
    integer max_write_wait = 0;
    reg [31:0] value;
    reg        error;

    // Register model: address, reset value and writable mask
    reg [31:0] model [0:16];
    reg [31:0] mask [0:16];

    initial begin
        model[0] = 32'h56444631;  mask[0] = 32'h0;
        model[1] = 32'd0;         mask[1] = 32'h31;
        model[2] = 32'd0;         mask[2] = 32'hFFF;
        model[3] = 32'h02108421;  mask[3] = 32'h3FFFFFFF;
        model[4] = 32'h02108421;  mask[4] = 32'h3FFFFFFF;
        model[5] = 32'd71680;     mask[5] = 32'hFFFFF;
        model[6] = 32'h3A980;     mask[6] = 32'hFFFFFF;
        model[7] = 32'h30000;     mask[7] = 32'hFFFFFF;
        model[8] = 32'd16;        mask[8] = 32'hFFFF;
        model[9] = 32'd64;        mask[9] = 32'hFFFF;
        model[10] = 32'd16;       mask[10] = 32'hFFFF;
        model[11] = 32'd64;       mask[11] = 32'hFFFF;
        model[12] = 32'hFE7F00;   mask[12] = 32'hFFFFFF;
        model[13] = 32'h40000;    mask[13] = 32'hFFFFF;
        model[14] = 32'h10000;    mask[14] = 32'hFFFFF;
        model[15] = 32'h40000;    mask[15] = 32'hFFFFF;
        model[16] = 32'h10000;    mask[16] = 32'hFFFFF;
    end

    task reset_model;
        begin
            model[1] = 32'd0;  model[2] = 32'd0;
            model[3] = 32'h02108421;  model[4] = 32'h02108421;
            model[5] = 32'd71680;  model[6] = 32'h3A980;  model[7] = 32'h30000;
            model[8] = 32'd16;  model[9] = 32'd64;  model[10] = 32'd16;  model[11] = 32'd64;
            model[12] = 32'hFE7F00;
            model[13] = 32'h40000;  model[14] = 32'h10000;
            model[15] = 32'h40000;  model[16] = 32'h10000;
        end
    endtask

    // The core's copy, in register form
    function [31:0] core_view(input integer index);
        case (index)
            1:  core_view = {26'd0, cfg_replays, 3'd0, cfg_run};
            2:  core_view = {20'd0, cfg_chan_enable};
            3:  core_view = {2'd0, cfg_coh_len[29:0]};
            4:  core_view = {2'd0, cfg_coh_len[59:30]};
            5:  core_view = {12'd0, cfg_noise_ref};
            6:  core_view = {8'd0, cfg_r_code_k};
            7:  core_view = {8'd0, cfg_r_carr_k};
            8:  core_view = {16'd0, cfg_q_pos};
            9:  core_view = {16'd0, cfg_q_vel};
            10: core_view = {16'd0, cfg_q_bias};
            11: core_view = {16'd0, cfg_q_drift};
            12: core_view = {8'd0, cfg_carr_gain};
            13: core_view = {12'd0, cfg_p_init_pos};
            14: core_view = {12'd0, cfg_p_init_vel};
            15: core_view = {12'd0, cfg_p_init_bias};
            default: core_view = {12'd0, cfg_p_init_drift};
        endcase
    endfunction

    // One APB transfer; counts the wait states
    task apb(input write, input [11:0] address, input [31:0] data);
        begin
            psel    <= 1'b1;
            penable <= 1'b0;
            pwrite  <= write;
            paddr   <= address;
            pwdata  <= data;
            @(posedge pclk);
            penable <= 1'b1;
            @(posedge pclk);
            waits = 0;
            while (!pready) begin
                waits = waits + 1;
                @(posedge pclk);
            end
            value = prdata;
            error = pslverr;
            psel    <= 1'b0;
            penable <= 1'b0;
            pwdata  <= 32'hx;
        end
    endtask

    task fail(input [8*40-1:0] what);
        begin
            $display("ERROR: %0s (addr %h value %h err %b)", what, paddr, value, error);
            errors = errors + 1;
        end
    endtask

    task expect_read(input [11:0] address, input [31:0] want, input want_error);
        begin
            apb(1'b0, address, 32'd0);
            checks = checks + 1;
            if (value !== want || error !== want_error)
                fail("read");
        end
    endtask

    task write_config(input integer index, input [31:0] data);
        begin
            apb(1'b1, index * 4, data);
            checks = checks + 1;
            if (error !== 1'b0)
                fail("config write");
            if (waits > max_write_wait)
                max_write_wait = waits;
            model[index] = data & mask[index];
        end
    endtask

    task check_all_reads;
        integer k;
        begin
            for (k = 0; k <= 16; k = k + 1)
                expect_read(k * 4, model[k], 1'b0);
        end
    endtask

    // Wait for the core to hold the model; returns core cycles in waits
    task settle(input integer limit, input [8*40-1:0] what);
        integer k;
        integer same;
        begin
            waits = 0;
            same = 0;
            while (!same && waits < limit) begin
                @(posedge clk_core);
                waits = waits + 1;
                same = 1;
                for (k = 1; k <= 16; k = k + 1)
                    if (core_view(k) !== model[k])
                        same = 0;
            end
            checks = checks + 1;
            if (!same)
                fail(what);
        end
    endtask

    task core_reset(input integer core_cycles);
        begin
            rst_core_n <= 1'b0;
            repeat (core_cycles) @(posedge clk_core);
            rst_core_n <= 1'b1;
        end
    endtask

    // No transfer may end while the APB logic is in reset
    always @(posedge pclk) begin
        if (!apb_rst_n && pready) begin
            $display("ERROR: pready while in reset");
            errors = errors + 1;
        end
    end

    // Status hold rule. The held word is copied to pclk from the request
    // rising until the acknowledge has returned low, so it must not change at
    // a clk_core edge with stat_req_q or stat_ack_c high just before it.
    reg [141:0] held_before;
    reg         req_before = 1'b0;
    reg         ack_before = 1'b0;
    realtime    held_edge_at = 0.0;
    integer     held_edges = 0;

    always @(posedge clk_core) begin
        held_before <= dut.stat_held;
        req_before  <= dut.stat_req_q;
        ack_before  <= dut.stat_ack_c;
        held_edge_at = $realtime;
    end

    always @(negedge clk_core) begin
        if (req_before || ack_before) begin
            held_edges = held_edges + 1;
            if (dut.stat_held !== held_before) begin
                $display("ERROR: held status word changed while pclk copies it (request %b, acknowledge %b before the clk_core edge at %0.3f ns)",
                         req_before, ack_before, held_edge_at);
                errors = errors + 1;
            end
        end
    end

    // The core's whole configuration. While word_watch is set it may only be
    // word_old or word_new, and the core must not be pending a reload.
    wire [310:0] core_word = {
        cfg_run, cfg_replays, cfg_chan_enable, cfg_coh_len, cfg_noise_ref, cfg_r_code_k,
        cfg_r_carr_k, cfg_q_pos, cfg_q_vel, cfg_q_bias, cfg_q_drift, cfg_carr_gain,
        cfg_p_init_pos, cfg_p_init_vel, cfg_p_init_bias, cfg_p_init_drift
    };
    reg         word_watch = 1'b0;
    reg         word_bad = 1'b0;
    reg [310:0] word_old;
    reg [310:0] word_new;
    reg [310:0] word_seen;

    always @(core_word or cfg_pending or word_watch) begin
        if (word_watch && !word_bad &&
                ((core_word !== word_old && core_word !== word_new) || cfg_pending !== 1'b0)) begin
            word_bad  = 1'b1;
            word_seen = core_word;
        end
    end

    task word_report(input [8*64-1:0] what);
        begin
            $display("ERROR: %0s: core held RUN %b REPLAYS %0d CHAN_ENABLE %03h, pending %b, neither the old word nor the new",
                     what, word_seen[310], word_seen[309:308], word_seen[307:296], cfg_pending);
            errors = errors + 1;
        end
    endtask

    // presetn, with its reset state reaching the pclk registers 1 ns before
    // the clk_core edge that captures a transfer, and the first flop of
    // apb_state_sync late ns after that edge. A zero-delay run cannot place
    // the two apart, so the synchronizer is made to take a delayed copy of
    // the reset state. Icarus joins the synchronizer's input d with rst_n, so
    // a force on d would delay the pclk registers' reset as well; instead its
    // flops are forced to late_stage, a copy of it that samples the delayed
    // reset state.
    realtime core_edge = 0.0;
    realtime core_period = 13.333;
    real     sync_late = 1.0;
    reg      apb_rst_late = 1'b0;
    reg [8*64-1:0] capture_case;
    reg [8*80-1:0] capture_outcome = "";

    always @(posedge clk_core) begin
        core_period = $realtime - core_edge;
        core_edge   = $realtime;
    end

    always @(apb_rst_n)
        apb_rst_late <= #(sync_late) apb_rst_n;

    reg [1:0] late_stage;

    always @(posedge clk_core or negedge core_rst_n) begin
        if (!core_rst_n)
            late_stage <= 2'b00;
        else
            late_stage <= {late_stage[0], apb_rst_late};
    end

    task presetn_at_capture(input real late);
        realtime fall;
        begin
            $sformat(capture_case, "presetn at the capture edge, synchronizer %0.1f ns after it", late);
            // The core holds RUN 1, REPLAYS 3 and every channel enabled
            write_config(1, 32'h31);
            write_config(2, 32'hFFF);
            settle(400, "word before presetn at capture");
            repeat (12) @(posedge pclk);
            word_old   = core_word;
            word_new   = {core_word[310:308], 12'h00F, core_word[295:0]};
            word_bad   = 1'b0;
            word_watch = 1'b1;
            sync_late  = 1.0 + late;
            checks = checks + 1;
            if (late_stage !== dut.apb_state_sync.stage) begin
                $display("ERROR: %0s: synchronizer copy %b, synchronizer %b", capture_case,
                         late_stage, dut.apb_state_sync.stage);
                errors = errors + 1;
            end
            force dut.apb_state_sync.stage = late_stage;
            fork
                write_config(2, 32'h00F);
                begin
                    @(posedge dut.capture);
                    #(core_period - 1.0);
                    fall = $realtime;
                    presetn = 1'b0;
                    reset_model;
                    @(posedge clk_core);
                    checks = checks + 1;
                    if ($realtime - fall < 0.999 || $realtime - fall > 1.001) begin
                        $display("ERROR: %0s: presetn fell %0.3f ns before the edge", capture_case,
                                 $realtime - fall);
                        errors = errors + 1;
                    end
                    // The race is met: the cleared word was captured while the
                    // synchronizer's first flop still took the pclk side as up
                    @(negedge clk_core);
                    checks = checks + 1;
                    if (dut.cfg_new[310:296] !== 15'd0 || dut.apb_state_sync.stage !== 2'b11) begin
                        $display("ERROR: %0s: capture edge missed (captured CHAN_ENABLE %03h, synchronizer %b)",
                                 capture_case, dut.cfg_new[307:296], dut.apb_state_sync.stage);
                        errors = errors + 1;
                    end
                    repeat (8) @(posedge pclk);
                    presetn <= 1'b1;
                end
            join
            wait (late_stage === 2'b11);
            release dut.apb_state_sync.stage;
            sync_late = 1.0;
            #2000;
            word_watch = 1'b0;
            checks = checks + 1;
            if (word_bad)
                word_report(capture_case);
            capture_outcome = {capture_outcome, (core_word === word_new) ? " new" : (core_word === word_old) ? " old" : " bad"};
            check_all_reads;
        end
    endtask

    // presetn alone, with a configuration committed: no reload and no change
    task presetn_alone;
        begin
            write_config(1, 32'h31);
            write_config(2, 32'h5A5);
            write_config(3, 32'h0A5294A5);
            write_config(12, 32'h123456);
            settle(400, "word before presetn alone");
            repeat (12) @(posedge pclk);
            word_old   = core_word;
            word_new   = core_word;
            word_bad   = 1'b0;
            word_watch = 1'b1;
            presetn <= 1'b0;
            reset_model;
            repeat (8) @(posedge pclk);
            presetn <= 1'b1;
            #3000;
            word_watch = 1'b0;
            checks = checks + 1;
            if (word_bad)
                word_report("presetn alone");
            check_all_reads;
            apb(1'b0, 12'h080, 32'd0);
            checks = checks + 1;
            if (error !== 1'b0 || value[1] !== 1'b0)
                fail("STATUS pending after presetn alone");
        end
    endtask

    // Power-up in each order of release, from both resets low at time 0
    tb_apb_power_up #(.CORE_RELEASE(300.0), .APB_RELEASE(700.0)) core_first (
        .pclk(pclk), .clk_core(clk_core), .st_count(st_count));
    tb_apb_power_up #(.CORE_RELEASE(700.0), .APB_RELEASE(300.0)) apb_first (
        .pclk(pclk), .clk_core(clk_core), .st_count(st_count));
    tb_apb_power_up #(.CORE_RELEASE(300.0), .APB_RELEASE(300.0)) together (
        .pclk(pclk), .clk_core(clk_core), .st_count(st_count));

    integer k;
    integer step;
    integer worst_config = 0;
    integer worst_status = 0;
    integer worst_reload = 0;
    reg [15:0] target;

    initial begin
        // Both domains in reset; an access is already waiting when presetn ends
        repeat (4) @(posedge pclk);
        rst_core_n <= 1'b1;
        psel <= 1'b1;
        pwrite <= 1'b0;
        paddr <= 12'h000;
        @(posedge pclk);
        penable <= 1'b1;
        repeat (3) @(posedge pclk);
        presetn <= 1'b1;
        waits = 0;
        while (!pready) begin
            @(posedge pclk);
            waits = waits + 1;
        end
        value = prdata;
        error = pslverr;
        if (value !== 32'h56444631 || error || waits < 2)
            fail("first access after presetn");
        psel <= 1'b0;
        penable <= 1'b0;
        @(posedge pclk);

        // Reset values and PSLVERR rules
        check_all_reads;
        settle(200, "core defaults after reset");
        expect_read(12'h044, 32'd0, 1'b1);
        expect_read(12'h07C, 32'd0, 1'b1);
        expect_read(12'h0A4, 32'd0, 1'b1);
        expect_read(12'hFFC, 32'd0, 1'b1);
        apb(1'b1, 12'h000, 32'hFFFFFFFF);
        if (!error) fail("write to ID");
        apb(1'b1, 12'h088, 32'hFFFFFFFF);
        if (!error) fail("write to a counter");
        apb(1'b1, 12'h100, 32'hFFFFFFFF);
        if (!error) fail("write to a hole");
        expect_read(12'h000, 32'h56444631, 1'b0);
        expect_read(12'h002, 32'h56444631, 1'b0);

        // Odd and even numbers of writes, back to back
        for (step = 1; step <= 4; step = step + 1) begin
            for (k = 0; k < step; k = k + 1)
                write_config(2 + (k % 3), $random);
            settle(200, "config after writes");
            if (waits > worst_config)
                worst_config = waits;
            check_all_reads;
        end
        if (max_write_wait == 0)
            fail("back-to-back writes never waited");

        // Status crossing and its latency, with the status inputs held still
        st_hold = 1'b1;
        for (step = 0; step < 20; step = step + 1) begin
            @(posedge clk_core);
            st_count <= $random;
            target = 16'hx;
            @(posedge clk_core);
            target = st_count;
            waits = 0;
            while (dut.status_epoch !== target + 16'd7 && waits < 400) begin
                @(posedge clk_core);
                waits = waits + 1;
            end
            if (waits > worst_status)
                worst_status = waits;
            expect_read(12'h080, {target, 14'd0, 1'b0, target[0]}, 1'b0);
            expect_read(12'h084, {20'd0, target[11:0] ^ 12'hA5A}, 1'b0);
            expect_read(12'h088, target + 16'd1, 1'b0);
            expect_read(12'h0A0, target + 16'd7, 1'b0);
        end

        // Core reset: status reads fail, writes are accepted, the core reloads
        fork
            core_reset(30);
            begin
                repeat (6) @(posedge pclk);
                checks = checks + 1;
                if (cfg_pending !== 1'b1 || core_view(3) !== 32'h02108421 || core_view(13) !== 32'h40000 ||
                        core_view(6) !== 32'h3A980 || core_view(7) !== 32'h30000 || core_view(8) !== 32'd16)
                    fail("core defaults in reset");
                expect_read(12'h080, 32'd0, 1'b1);
                expect_read(12'h0A0, 32'd0, 1'b1);
                expect_read(12'h000, 32'h56444631, 1'b0);
                write_config(5, 32'h12345);
                if (waits > 1)
                    fail("config write waited in core reset");
                write_config(1, 32'h31);
            end
        join
        settle(400, "reload after core reset");
        if (cfg_pending !== 1'b0)
            fail("cfg_pending after reload");
        expect_read(12'h088, st_count + 16'd1, 1'b0);
        st_hold = 1'b0;

        // A core reset in every cycle of a transfer (L2)
        for (step = 0; step < 60; step = step + 1) begin
            fork
                write_config(6 + step % 3, $random);
                begin
                    #(step * 5.3);
                    core_reset(23);
                end
            join
            settle(400, "reload after core reset in a transfer");
            if (waits > worst_reload)
                worst_reload = waits;
        end

        // presetn in every cycle of a transfer (L2); the crossing must recover
        for (step = 0; step < 60; step = step + 1) begin
            fork
                write_config(9 + step % 4, $random);
                begin
                    #(step * 5.3);
                    presetn <= 1'b0;
                    reset_model;
                    repeat (5) @(posedge pclk);
                    presetn <= 1'b1;
                end
            join
            repeat (4) @(posedge pclk);
            check_all_reads;
            write_config(13 + step % 4, $random);
            settle(400, "config after presetn in a transfer");
        end

        // Both domains reset together, then the core alone leaves reset later
        presetn <= 1'b0;
        rst_core_n <= 1'b0;
        repeat (5) @(posedge pclk);
        presetn <= 1'b1;
        reset_model;
        repeat (20) @(posedge pclk);
        write_config(14, 32'h00ABC);
        rst_core_n <= 1'b1;
        settle(400, "reload after a late core reset release");

        // presetn alone leaves the core's configuration as it was
        presetn_alone;

        // presetn meeting the capture edge of a transfer: the core keeps the
        // old word or takes the new one, whole, for any delay of the pclk
        // reset state to apb_state_sync within a clk_core cycle
        presetn_at_capture(0.0);
        presetn_at_capture(0.5);
        presetn_at_capture(0.9);
        presetn_at_capture(1.5);
        presetn_at_capture(3.0);
        presetn_at_capture(6.0);
        presetn_at_capture(12.0);
        $display("presetn at the capture edge, synchronizer 0, 0.5, 0.9, 1.5, 3, 6, 12 ns late: core kept%0s",
                 capture_outcome);

        // The power-up cases ended within their first microseconds
        if (!core_first.done || !apb_first.done || !together.done) begin
            $display("ERROR: a power-up case did not end");
            errors = errors + 1;
        end
        $display("power-up: STATUS bit 1 last read 1 at %0.0f, %0.0f and %0.0f ns after the last release (rst_core_n first, presetn first, together)",
                 core_first.reload_ns, apb_first.reload_ns, together.reload_ns);
        checks = checks + core_first.checks + apb_first.checks + together.checks;
        errors = errors + core_first.errors + apb_first.errors + together.errors;

        $display("%0d checks, %0d errors; write waits up to %0d pclk, config settles in %0d clk_core, reload in %0d clk_core, status in %0d clk_core, status word held over %0d clk_core edges",
                 checks, errors, max_write_wait, worst_config, worst_reload, worst_status, held_edges);
        $finish;
    end

endmodule

// Power-up: presetn and rst_core_n low together from time 0 with both clocks
// running, then released at the given times with no APB write after. When the
// core's reset ends it asks for a full reload whatever the order of release
// (specification, Resets), so STATUS bit 1 must fall within a few
// microseconds of the last release.
module tb_apb_power_up #(
    parameter real CORE_RELEASE = 300.0,
    parameter real APB_RELEASE = 700.0
) (
    input wire        pclk,
    input wire        clk_core,
    input wire [15:0] st_count
);

    localparam real LIMIT = 3000.0;
    localparam [310:0] CFG_RESET = {
        1'b0, 2'd0, 12'd0, 30'h02108421, 30'h02108421, 20'd71680, 24'h03A980, 24'h030000,
        16'd16, 16'd64, 16'd16, 16'd64, 24'hFE7F00,
        20'h40000, 20'h10000, 20'h40000, 20'h10000
    };

    reg         presetn = 1'b0;
    reg         rst_core_n = 1'b0;
    reg         psel = 1'b0;
    reg         penable = 1'b0;
    reg  [11:0] paddr = 12'd0;
    wire [31:0] prdata;
    wire        pready;
    wire        pslverr;
    wire        apb_rst_n;
    wire        core_rst_n;
    wire [310:0] core_word;
    wire        cfg_pending;

    reset_synchronizer apb_sync (.clk(pclk), .rst_in_n(presetn), .scan_mode(1'b0), .rst_out_n(apb_rst_n));
    reset_synchronizer core_sync (.clk(clk_core), .rst_in_n(rst_core_n), .scan_mode(1'b0), .rst_out_n(core_rst_n));

    apb_registers dut (
        .pclk(pclk), .rst_n(apb_rst_n), .psel(psel), .penable(penable), .pwrite(1'b0),
        .paddr(paddr), .pwdata(32'd0), .prdata(prdata), .pready(pready), .pslverr(pslverr),
        .clk_core(clk_core), .core_rst_n(core_rst_n),
        .cfg_run(core_word[310]), .cfg_replays(core_word[309:308]),
        .cfg_chan_enable(core_word[307:296]), .cfg_coh_len(core_word[295:236]),
        .cfg_noise_ref(core_word[235:216]), .cfg_r_code_k(core_word[215:192]),
        .cfg_r_carr_k(core_word[191:168]), .cfg_q_pos(core_word[167:152]),
        .cfg_q_vel(core_word[151:136]), .cfg_q_bias(core_word[135:120]),
        .cfg_q_drift(core_word[119:104]), .cfg_carr_gain(core_word[103:80]),
        .cfg_p_init_pos(core_word[79:60]), .cfg_p_init_vel(core_word[59:40]),
        .cfg_p_init_bias(core_word[39:20]), .cfg_p_init_drift(core_word[19:0]),
        .cfg_pending(cfg_pending),
        .st_running(st_count[0]), .st_next_block(st_count), .st_chan_valid(st_count[11:0]),
        .st_overrun_count(st_count), .st_gap_count(st_count), .st_reject_count(st_count),
        .st_late_count(st_count), .st_drop_count(st_count), .st_skip_count(st_count),
        .st_epoch_count(st_count)
    );

    integer  checks = 0;
    integer  errors = 0;
    reg      done = 1'b0;
    reg [31:0] value;
    reg      error;
    realtime last;
    realtime pending_at;
    real     reload_ns;
    reg [8*48-1:0] order;

    task read_status;
        begin
            psel    <= 1'b1;
            penable <= 1'b0;
            paddr   <= 12'h080;
            @(posedge pclk);
            penable <= 1'b1;
            @(posedge pclk);
            while (!pready)
                @(posedge pclk);
            value = prdata;
            error = pslverr;
            psel    <= 1'b0;
            penable <= 1'b0;
            @(posedge pclk);
        end
    endtask

    initial begin
        if (CORE_RELEASE < APB_RELEASE)
            order = "rst_core_n released first";
        else if (CORE_RELEASE > APB_RELEASE)
            order = "presetn released first";
        else
            order = "both resets released together";
        last = (CORE_RELEASE > APB_RELEASE) ? CORE_RELEASE : APB_RELEASE;
        fork
            #(CORE_RELEASE) rst_core_n = 1'b1;
            #(APB_RELEASE) presetn = 1'b1;
        join

        // STATUS reads fail until pclk sees the core up, and read 0 after
        // presetn until the first copy arrives, so the last read that shows
        // bit 1 (or fails) is the one that counts
        pending_at = last;
        while ($realtime < last + LIMIT + 1000.0) begin
            read_status;
            if (error || value[1])
                pending_at = $realtime;
        end
        checks = checks + 1;
        if (pending_at > last + LIMIT) begin
            $display("ERROR: power-up, %0s: STATUS bit 1 still 1 %0.0f ns after the last reset ended (cfg_pending %b)",
                     order, pending_at - last, cfg_pending);
            errors = errors + 1;
        end else if (cfg_pending !== 1'b0 || core_word !== CFG_RESET) begin
            $display("ERROR: power-up, %0s: core pending %b or holds other than the defaults", order, cfg_pending);
            errors = errors + 1;
        end
        reload_ns = pending_at - last;
        done = 1'b1;
    end

endmodule
