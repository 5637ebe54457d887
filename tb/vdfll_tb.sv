// Top-level testbench of the Bajada-VDFLL engine
`timescale 1ns/1ps
// verilator lint_off ZERODLY

module vdfll_tb;

    localparam real FE_NOMINAL  = 61.035;
    localparam real PCLK_PERIOD = 25.0;
    localparam int  MAX_FE      = 163840;
    localparam int  MAX_ENTRIES = 4096;
    localparam int  MAX_PACKETS = 600;
    localparam int  BLOCK_SAMPLES = 16384;

    // register map
    localparam logic [11:0] ADDR_ID           = 12'h000;
    localparam logic [11:0] ADDR_CTRL         = 12'h004;
    localparam logic [11:0] ADDR_CHAN_ENABLE  = 12'h008;
    localparam logic [11:0] ADDR_NOISE_REF    = 12'h014;
    localparam logic [11:0] ADDR_CARR_GAIN    = 12'h030;
    localparam logic [11:0] ADDR_STATUS       = 12'h080;
    localparam logic [11:0] ADDR_CHAN_VALID   = 12'h084;
    localparam logic [11:0] ADDR_OVERRUN      = 12'h088;
    localparam logic [11:0] ADDR_GAP          = 12'h08C;
    localparam logic [11:0] ADDR_REJECT       = 12'h090;
    localparam logic [11:0] ADDR_LATE         = 12'h094;
    localparam logic [11:0] ADDR_DROP         = 12'h098;
    localparam logic [11:0] ADDR_SKIP         = 12'h09C;
    localparam logic [11:0] ADDR_EPOCH        = 12'h0A0;
    localparam logic [31:0] ID_VALUE          = 32'h5644_4631;

    // assistance packet types
    localparam logic [7:0] TYPE_SYNC     = 8'h00;
    localparam logic [7:0] TYPE_HANDOVER = 8'h01;
    localparam logic [7:0] TYPE_LOS      = 8'h02;
    localparam logic [7:0] TYPE_RATES    = 8'h03;
    localparam logic [7:0] TYPE_DATABITS = 8'h04;

    // ports
    logic        clk_core = 1'b0;
    logic        clk_fe = 1'b0;
    logic        pclk = 1'b0;
    logic        rst_core_n;
    logic        rst_fe_n;
    logic        presetn;
    logic [1:0]  fe_i = 2'b00;
    logic [1:0]  fe_q = 2'b00;
    logic        apb_psel = 1'b0;
    logic        apb_penable = 1'b0;
    logic        apb_pwrite = 1'b0;
    logic [11:0] apb_paddr = 12'h0;
    logic [31:0] apb_pwdata = 32'h0;
    wire  [31:0] apb_prdata;
    wire         apb_pready;
    wire         apb_pslverr;
    logic [63:0] assist_tdata = 64'h0;
    logic        assist_tvalid = 1'b0;
    logic        assist_tlast = 1'b0;
    wire         assist_tready;
    wire  [63:0] result_tdata;
    wire         result_tvalid;
    wire         result_tlast;
    logic        result_tready = 1'b0;
    wire  [7:0]  scan_out;

    vdfll dut (
        .clk_core      (clk_core),
        .rst_core_n    (rst_core_n),
        .clk_fe        (clk_fe),
        .rst_fe_n      (rst_fe_n),
        .fe_i          (fe_i),
        .fe_q          (fe_q),
        .pclk          (pclk),
        .presetn       (presetn),
        .apb_psel      (apb_psel),
        .apb_penable   (apb_penable),
        .apb_pwrite    (apb_pwrite),
        .apb_paddr     (apb_paddr),
        .apb_pwdata    (apb_pwdata),
        .apb_prdata    (apb_prdata),
        .apb_pready    (apb_pready),
        .apb_pslverr   (apb_pslverr),
        .assist_tdata  (assist_tdata),
        .assist_tvalid (assist_tvalid),
        .assist_tlast  (assist_tlast),
        .assist_tready (assist_tready),
        .result_tdata  (result_tdata),
        .result_tvalid (result_tvalid),
        .result_tlast  (result_tlast),
        .result_tready (result_tready),
        .scan_en       (1'b0),
        .scan_mode     (1'b0),
        .scan_in       (8'h00),
        .scan_out      (scan_out)
    );

    // run options
    string       test_name = "workload";
    string       case_root = "tests/cases";
    int unsigned seed = 1;
    real         core_period = 13.333;
    real         fe_period = FE_NOMINAL;
    real         watchdog_ns = 0.0;
    bit          clocks_ready = 1'b0;

    // clocks
    initial begin
        wait (clocks_ready);
        #3.1;
        forever begin
            clk_core = 1'b1;
            #(core_period / 2.0);
            clk_core = 1'b0;
            #(core_period / 2.0);
        end
    end

    initial begin
        wait (clocks_ready);
        #17.3;
        forever begin
            clk_fe = 1'b1;
            #(fe_period / 2.0);
            clk_fe = 1'b0;
            #(fe_period / 2.0);
        end
    end

    initial begin
        wait (clocks_ready);
        #7.9;
        forever begin
            pclk = 1'b1;
            #(PCLK_PERIOD / 2.0);
            pclk = 1'b0;
            #(PCLK_PERIOD / 2.0);
        end
    end

    longint core_cycle = 0;
    always @(posedge clk_core) core_cycle <= core_cycle + 1;

    // watchdog
    initial begin
        wait (watchdog_ns > 0.0);
        #(watchdog_ns);
        $display("BENCH FAIL watchdog expired at %0t in test %s", $time, test_name);
        $finish;
    end

    // ------------------------------------------------------------------
    // check bookkeeping

    int    failed_checks = 0;
    string check_name = "";
    int    check_errors = 0;

    task automatic check_begin(input string name);
        check_name = name;
        check_errors = 0;
    endtask

    function automatic void check_true(input bit condition, input string detail);
        if (!condition) begin
            check_errors++;
            if (check_errors <= 5)
                $display("  %s: %s", check_name, detail);
        end
    endfunction

    task automatic check_end();
        if (check_errors == 0) begin
            $display("check %s: ok", check_name);
        end else begin
            $display("check %s: FAIL (%0d)", check_name, check_errors);
            failed_checks++;
        end
    endtask

    task automatic check_count(input string name, input int errors, input string detail);
        check_begin(name);
        check_true(errors == 0, $sformatf("%0d %s", errors, detail));
        check_end();
    endtask

    // ------------------------------------------------------------------
    // test data

    logic [31:0] fe_mem     [0:MAX_FE];
    logic [43:0] apb_mem    [0:MAX_ENTRIES];
    logic [67:0] assist_mem [0:MAX_ENTRIES];
    logic [67:0] expect_mem [0:MAX_ENTRIES];
    int fe_count = 0;
    int apb_count = 0;
    int assist_count = 0;
    int expect_count = 0;

    task automatic load_case(input string name, output bit ok);
        string folder;
        folder = {case_root, "/", name};
        fe_mem[0] = 32'hFFFF_FFFF;
        apb_mem[0] = 44'hFFF_FFFF_FFFF;
        assist_mem[0] = 68'hF_FFFF_FFFF_FFFF_FFFF;
        expect_mem[0] = 68'hF_FFFF_FFFF_FFFF_FFFF;
        $readmemh({folder, "/fe.hex"}, fe_mem);
        $readmemh({folder, "/apb.hex"}, apb_mem);
        $readmemh({folder, "/assist.hex"}, assist_mem);
        $readmemh({folder, "/expect.hex"}, expect_mem);
        ok = (fe_mem[0] <= 32'(MAX_FE)) && (apb_mem[0] <= 44'(MAX_ENTRIES))
            && (assist_mem[0] <= 68'(MAX_ENTRIES)) && (expect_mem[0] <= 68'(MAX_ENTRIES));
        check_begin({"case_", name, "_loaded"});
        check_true(ok, {"missing or oversized files in ", folder});
        if (ok) begin
            fe_count = int'(fe_mem[0]);
            apb_count = int'(apb_mem[0]);
            assist_count = int'(assist_mem[0]);
            expect_count = int'(expect_mem[0]);
            check_true(expect_count > 0 && expect_count % 33 == 0,
                       $sformatf("expect.hex holds %0d beats", expect_count));
            check_true(fe_count > 0, "fe.hex is empty");
        end
        check_end();
        ok = ok && check_errors == 0;
    endtask

    // ------------------------------------------------------------------
    // sample driver

    bit     fe_from_file = 1'b0;
    localparam int FE_LEAD = 2;
    int     fe_index = 0;
    int     fe_blocks = 0;
    longint block_end_cycle [0:255];
    longint ms_start_cycle = -1;
    longint fe_mark_cycle = -1;
    int     fe_mark_index = -1;
    logic [3:0] fe_sample;

    // last rising edge of each clock, to time stimulus against the crossings
    real    fe_rise_time = 0.0;
    real    fe_rise_period = 0.0;
    int     fe_rise_index = 0;
    real    core_rise_time = 0.0;
    real    core_rise_period = 0.0;
    real    pclk_rise_time = 0.0;

    always @(posedge clk_core) begin
        core_rise_period = $realtime - core_rise_time;
        core_rise_time = $realtime;
    end

    always @(posedge pclk)
        pclk_rise_time = $realtime;

    always @(negedge clk_fe) begin
        if (!rst_fe_n)
            fe_index = 0;
        else
            fe_index = fe_index + 1;
        // The reset synchronizer holds the capture logic for two edges, so the
        // first sample it takes is the one driven two cycles after release.
        if (fe_from_file)
            fe_sample = (fe_index >= FE_LEAD && fe_index - FE_LEAD < fe_count) ?
                        fe_mem[fe_index - FE_LEAD + 1][3:0] : 4'h0;
        else
            fe_sample = {1'($urandom), 1'b0, 1'($urandom), 1'b0};
        fe_i = fe_sample[3:2];
        fe_q = fe_sample[1:0];
    end

    // capture edges of the samples that end a block
    always @(posedge clk_fe) begin
        fe_rise_period = $realtime - fe_rise_time;
        fe_rise_time = $realtime;
        fe_rise_index = fe_index;
        if (rst_fe_n) begin
            if (fe_index - FE_LEAD == 4 * BLOCK_SAMPLES - 1 && ms_start_cycle < 0)
                ms_start_cycle = core_cycle;
            if (fe_index >= FE_LEAD && (fe_index - FE_LEAD) % BLOCK_SAMPLES == BLOCK_SAMPLES - 1 && fe_blocks < 256) begin
                block_end_cycle[fe_blocks] = core_cycle;
                fe_blocks = fe_blocks + 1;
            end
            if (fe_index == fe_mark_index)
                fe_mark_cycle = core_cycle;
        end
    end

    // ------------------------------------------------------------------
    // result stream monitor

    int          ready_percent = 100;
    bit          ready_stall = 1'b0;
    logic [64:0] packet_beat [0:MAX_PACKETS * 33 - 1];
    longint      packet_first_cycle [0:MAX_PACKETS - 1];
    longint      packet_last_cycle  [0:MAX_PACKETS - 1];
    int          packet_count = 0;
    int          beat_in_packet = 0;
    int          cut_packets = 0;
    int          stream_errors = 0;
    int          quiet_errors = 0;
    int          unknown_errors = 0;
    bit          compare_stream = 1'b0;
    int          stream_index = 0;
    int          stream_mismatches = 0;
    int          show_mismatches = 5;
    bit          hold_valid = 1'b0;
    logic [64:0] hold_beat;

    task automatic take_beat(input logic [64:0] beat);
        int base;
        if (packet_count >= MAX_PACKETS)
            return;
        base = packet_count * 33;
        if (beat_in_packet == 0) begin
            if (beat[63:48] != 16'h8021) begin
                stream_errors++;
                if (stream_errors <= 5)
                    $display("  result stream: beat %h outside a packet at %0t", beat, $time);
            end
            packet_first_cycle[packet_count] = core_cycle + 1;
        end
        packet_beat[base + beat_in_packet] = beat;

        if (compare_stream && stream_index < expect_count) begin
            if (beat !== expect_mem[stream_index + 1][64:0]) begin
                stream_mismatches++;
                if (stream_mismatches <= show_mismatches)
                    $display("  result beat %0d (packet %0d beat %0d): got %h expected %h",
                             stream_index, stream_index / 33, stream_index % 33,
                             beat, expect_mem[stream_index + 1][64:0]);
            end
            stream_index++;
        end

        beat_in_packet++;
        if (beat[64] || beat_in_packet == 33) begin
            if (!beat[64] || beat_in_packet != 33) begin
                stream_errors++;
                if (stream_errors <= 5)
                    $display("  result stream: packet %0d ends after %0d beats (tlast %b)",
                             packet_count, beat_in_packet, beat[64]);
            end
            for (int k = beat_in_packet; k < 33; k++)
                packet_beat[base + k] = 65'h0;
            packet_last_cycle[packet_count] = core_cycle + 1;
            packet_count++;
            beat_in_packet = 0;
        end
    endtask

    always @(negedge clk_core) begin
        if (ready_stall)
            result_tready = 1'b0;
        else if (ready_percent >= 100)
            result_tready = 1'b1;
        else
            result_tready = ($urandom_range(99) < ready_percent);

        if (rst_core_n !== 1'b1) begin
            if (result_tvalid !== 1'b0 || assist_tready !== 1'b0) begin
                quiet_errors++;
                if (quiet_errors <= 5)
                    $display("  core reset: result_tvalid %b assist_tready %b at %0t",
                             result_tvalid, assist_tready, $time);
            end
            if (beat_in_packet != 0)
                cut_packets++;
            beat_in_packet = 0;
            hold_valid = 1'b0;
        end else begin
            if ($isunknown(result_tvalid) || $isunknown(assist_tready)
                || (result_tvalid === 1'b1 && ($isunknown(result_tdata) || $isunknown(result_tlast)))) begin
                unknown_errors++;
                if (unknown_errors <= 5)
                    $display("  unknown on the streams at %0t: valid %b ready %b last %b data %h",
                             $time, result_tvalid, assist_tready, result_tlast, result_tdata);
            end
            if (hold_valid && (result_tvalid !== 1'b1 || {result_tlast, result_tdata} !== hold_beat)) begin
                stream_errors++;
                if (stream_errors <= 5)
                    $display("  result stream: beat withdrawn or changed before it was taken at %0t", $time);
            end
            hold_valid = 1'b0;
            if (result_tvalid === 1'b1) begin
                if (result_tready)
                    take_beat({result_tlast, result_tdata});
                else begin
                    hold_valid = 1'b1;
                    hold_beat = {result_tlast, result_tdata};
                end
            end
        end
    end

    function automatic logic [63:0] packet_header(input int index);
        return packet_beat[index * 33][63:0];
    endfunction

    function automatic int packet_block(input int index);
        return int'(packet_beat[index * 33][47:32]);
    endfunction

    function automatic bit packet_flag(input int index, input int position);
        return packet_beat[index * 33][position];
    endfunction

    function automatic logic [3:0] packet_kind_index(input int index);
        return packet_beat[index * 33][31:28];
    endfunction

    function automatic logic [19:0] packet_key(input int index);
        return packet_beat[index * 33][47:28];
    endfunction

    function automatic bit packet_is_live(input int index);
        return packet_beat[index * 33][31:30] == 2'd0;
    endfunction

    function automatic int find_live(input int block, input int from);
        for (int p = from; p < packet_count; p++)
            if (packet_is_live(p) && packet_block(p) == block)
                return p;
        return -1;
    endfunction

    function automatic int first_live_after(input int from);
        for (int p = from; p < packet_count; p++)
            if (packet_is_live(p))
                return p;
        return -1;
    endfunction

    // ------------------------------------------------------------------
    // APB master

    int          apb_errors = 0;
    int          apb_last_waits = 0;
    longint      apb_done_cycle = 0;
    int          config_writes = 0;
    logic [31:0] config_value [0:16];
    logic [31:0] config_default [0:16];
    logic [31:0] config_mask [0:16];

    initial begin
        config_default = '{32'h0, 32'h0, 32'h0, 32'h0210_8421, 32'h0210_8421, 32'd71680,
                           32'h3_A980, 32'h3_0000, 32'd16, 32'd64, 32'd16, 32'd64, 32'h00FE_7F00,
                           32'h4_0000, 32'h1_0000, 32'h4_0000, 32'h1_0000};
        config_mask = '{32'h0, 32'h31, 32'hFFF, 32'h3FFF_FFFF, 32'h3FFF_FFFF, 32'hF_FFFF,
                        32'hFF_FFFF, 32'hFF_FFFF, 32'hFFFF, 32'hFFFF, 32'hFFFF, 32'hFFFF, 32'hFF_FFFF,
                        32'hF_FFFF, 32'hF_FFFF, 32'hF_FFFF, 32'hF_FFFF};
        config_value = config_default;
    end

    task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                              input bit immediate, output logic [31:0] read_data, output bit error);
        int waits;
        if (!immediate)
            @(negedge pclk);
        apb_psel = 1'b1;
        apb_penable = 1'b0;
        apb_pwrite = write;
        apb_paddr = address;
        apb_pwdata = data;
        @(negedge pclk);
        apb_penable = 1'b1;
        waits = 0;
        while (apb_pready !== 1'b1 && waits < 2000) begin
            waits++;
            @(negedge pclk);
        end
        if (waits >= 2000) begin
            apb_errors++;
            $display("  APB access to %h never ended at %0t", address, $time);
        end
        if ($isunknown(apb_pslverr) || (!write && $isunknown(apb_prdata))) begin
            unknown_errors++;
            $display("  unknown on APB read data or PSLVERR at %0t", $time);
        end
        read_data = apb_prdata;
        error = (apb_pslverr === 1'b1);
        apb_last_waits = waits;
        apb_done_cycle = core_cycle;
        @(negedge pclk);
        apb_psel = 1'b0;
        apb_penable = 1'b0;
        if (write && !error && address >= ADDR_CTRL && address <= 12'h040)
            config_writes++;
    endtask

    task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
        logic [31:0] unused;
        bit error;
        apb_access(1'b1, address, data, 1'b0, unused, error);
        if (error) begin
            apb_errors++;
            $display("  APB write %h to %h ended with PSLVERR at %0t", data, address, $time);
        end
        if (address >= ADDR_CTRL && address <= 12'h040)
            config_value[address[6:2]] = data;
    endtask

    task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
        bit error;
        apb_access(1'b0, address, 32'h0, 1'b0, data, error);
        if (error) begin
            apb_errors++;
            $display("  APB read of %h ended with PSLVERR at %0t", address, $time);
        end
    endtask

    // wait until STATUS matches, polled every 0.5 us
    task automatic wait_status(input logic [31:0] mask, input logic [31:0] value, input real timeout_us,
                               output bit ok);
        logic [31:0] status;
        bit error;
        real deadline;
        deadline = $realtime + timeout_us * 1000.0;
        ok = 1'b0;
        while ($realtime < deadline) begin
            apb_access(1'b0, ADDR_STATUS, 32'h0, 1'b0, status, error);
            if (!error && (status & mask) == value) begin
                ok = 1'b1;
                return;
            end
            #500;
        end
    endtask

    // status reads end with PSLVERR while the core side is in reset
    task automatic wait_status_readable(input real timeout_us, output bit ok);
        logic [31:0] status;
        bit error;
        real deadline;
        deadline = $realtime + timeout_us * 1000.0;
        ok = 1'b0;
        while ($realtime < deadline) begin
            apb_access(1'b0, ADDR_STATUS, 32'h0, 1'b0, status, error);
            if (!error) begin
                ok = 1'b1;
                return;
            end
            #200;
        end
    endtask

    task automatic read_counter(input logic [11:0] address, output int value);
        logic [31:0] data;
        apb_read(address, data);
        value = int'(data[15:0]);
    endtask

    task automatic next_live_block(output int block);
        logic [31:0] status;
        apb_read(ADDR_STATUS, status);
        block = int'(status[31:16]);
    endtask

    // ------------------------------------------------------------------
    // assistance sender

    logic [64:0] assist_buffer [0:MAX_ENTRIES - 1];
    bit          assist_busy = 1'b0;
    int          assist_timeout = 200000;
    bit          sync_traffic = 1'b0;

    task automatic assist_send(input int first, input int count, input bit immediate,
                               output bit ok, output longint last_cycle);
        int index;
        int waited;
        while (assist_busy)
            @(negedge clk_core);
        assist_busy = 1'b1;
        if (!immediate)
            @(negedge clk_core);
        ok = 1'b1;
        index = 0;
        waited = 0;
        last_cycle = -1;
        while (index < count) begin
            assist_tvalid = 1'b1;
            assist_tdata = assist_buffer[first + index][63:0];
            assist_tlast = assist_buffer[first + index][64];
            if (assist_tready === 1'b1 && rst_core_n === 1'b1) begin
                last_cycle = core_cycle + 1;
                index++;
                waited = 0;
            end else if (waited >= assist_timeout) begin
                ok = 1'b0;
                break;
            end else begin
                waited++;
            end
            @(negedge clk_core);
        end
        assist_tvalid = 1'b0;
        assist_tlast = 1'b0;
        assist_busy = 1'b0;
    endtask

    function automatic logic [63:0] assist_header(input logic [7:0] kind, input logic [7:0] length,
                                                  input logic [3:0] channel, input int block);
        return {kind, length, channel, 16'(block), 28'h0};
    endfunction

    // packet builders fill assist_buffer from 0 and return the beat count
    function automatic int build_handover(input int channel, input int block, input logic [31:0] code_base,
                                          input logic [31:0] carr_base, input logic [31:0] code_offset);
        assist_buffer[0] = {1'b0, assist_header(TYPE_HANDOVER, 8'd5, 4'(channel), block)};
        assist_buffer[1] = {1'b0, code_base, carr_base};
        assist_buffer[2] = {1'b0, $urandom, $urandom};
        assist_buffer[3] = {1'b0, code_offset, 10'h3FF, 10'h3FF, 10'd0, 1'b1, 1'b0};
        assist_buffer[4] = {1'b1, 27'h0, 5'(channel + 1), 19'h0, 5'd0, 8'd0};
        return 5;
    endfunction

    function automatic int build_los_zero(input int channel, input int block);
        assist_buffer[0] = {1'b0, assist_header(TYPE_LOS, 8'd3, 4'(channel), block)};
        assist_buffer[1] = {1'b0, 64'h0};
        assist_buffer[2] = {1'b1, 64'h0};
        return 3;
    endfunction

    function automatic int build_sync();
        assist_buffer[0] = {1'b1, assist_header(TYPE_SYNC, 8'd1, 4'd0, 0)};
        return 1;
    endfunction

    task automatic send_built(input int count, input string what);
        bit ok;
        longint last;
        assist_send(0, count, 1'b0, ok, last);
        if (!ok) begin
            check_errors++;
            $display("  %s: assistance packet (%s) not accepted", check_name, what);
        end
    endtask

    // background SYNC packets
    initial begin
        bit ok;
        longint last;
        forever begin
            if (sync_traffic) begin
                repeat (50 + $urandom_range(400)) @(negedge clk_core);
                if (sync_traffic) begin
                    while (assist_busy)
                        @(negedge clk_core);
                    assist_buffer[MAX_ENTRIES - 1] = {1'b1, assist_header(TYPE_SYNC, 8'd1, 4'd0, 0)};
                    assist_send(MAX_ENTRIES - 1, 1, 1'b0, ok, last);
                end
            end else begin
                @(negedge clk_core);
            end
        end
    end

    // ------------------------------------------------------------------
    // APB side monitor

    always @(negedge pclk) begin
        if ($isunknown(apb_pready) || $isunknown(apb_pslverr)) begin
            unknown_errors++;
            if (unknown_errors <= 5)
                $display("  unknown on apb_pready or apb_pslverr at %0t", $time);
        end
    end

    // ------------------------------------------------------------------
    // common sequences

    function automatic real fe_reset_min();
        return 2.0 * fe_period + 3.0 * core_period;
    endfunction

    function automatic real core_reset_min();
        return 3.0 * core_period + 3.0 * fe_period + 3.0 * PCLK_PERIOD;
    endfunction

    function automatic real apb_reset_min();
        return 3.0 * PCLK_PERIOD + 3.0 * core_period;
    endfunction

    task automatic wait_us(input real microseconds);
        #(microseconds * 1000.0);
    endtask

    task automatic wait_core_cycles(input int cycles);
        repeat (cycles) @(negedge clk_core);
    endtask

    // releases rst_core_n, then presetn with an ID read in its first pclk cycle
    task automatic power_on();
        logic [31:0] data;
        bit error;
        #400;
        @(negedge clk_core);
        #1 rst_core_n = 1'b1;
        #300;
        check_begin("first_access_after_presetn");
        @(negedge pclk);
        #1 presetn = 1'b1;
        apb_access(1'b0, ADDR_EPOCH, 32'h0, 1'b1, data, error);
        check_true(!error && data === 32'h0, $sformatf("EPOCH_COUNT read: PSLVERR %b data %h", error, data));
        $display("  first access after presetn held for %0d wait states", apb_last_waits);
        check_end();

        // the receiver discards through the first tlast after rst_core_n
        check_begin("sync_after_core_reset");
        void'(build_sync());
        send_built(1, "SYNC");
        check_end();
        wait_us(1.0);
    endtask

    task automatic write_config(input int replays, input bit run, input logic [11:0] enable);
        apb_write(ADDR_CTRL, {26'h0, 2'(replays), 3'b000, run});
        apb_write(ADDR_CHAN_ENABLE, {20'h0, enable});
    endtask

    // waits for the core to run, then lets samples in from the first clk_fe cycle
    task automatic release_samples();
        bit ok;
        wait_status(32'h3, 32'h1, 50.0, ok);
        check_begin("engine_starts");
        check_true(ok, "STATUS never showed running with no transfer pending");
        check_end();
        fe_blocks = 0;
        ms_start_cycle = -1;
        @(negedge clk_fe);
        #1 rst_fe_n = 1'b1;
    endtask

    task automatic start_engine(input int replays);
        apb_write(ADDR_CTRL, {26'h0, 2'(replays), 4'b0001});
        release_samples();
    endtask

    task automatic check_counters(input string name, input int overrun, input int gap, input int reject,
                                  input int late);
        int value;
        check_begin(name);
        read_counter(ADDR_OVERRUN, value);
        check_true(overrun < 0 || value == overrun, $sformatf("OVERRUN_COUNT %0d, expected %0d", value, overrun));
        read_counter(ADDR_GAP, value);
        check_true(gap < 0 || value == gap, $sformatf("GAP_COUNT %0d, expected %0d", value, gap));
        read_counter(ADDR_REJECT, value);
        check_true(reject < 0 || value == reject, $sformatf("ASSIST_REJECT_COUNT %0d, expected %0d", value, reject));
        read_counter(ADDR_LATE, value);
        check_true(late < 0 || value == late, $sformatf("ASSIST_LATE_COUNT %0d, expected %0d", value, late));
        check_end();
    endtask

    task automatic wait_packets(input int count, input real timeout_us);
        real deadline;
        deadline = $realtime + timeout_us * 1000.0;
        while (packet_count < count && $realtime < deadline)
            #1000;
    endtask

    task automatic wait_live(input int block, input int from, input real timeout_us, output int index);
        real deadline;
        deadline = $realtime + timeout_us * 1000.0;
        index = find_live(block, from);
        while (index < 0 && $realtime < deadline) begin
            #1000;
            index = find_live(block, from);
        end
    endtask

    // A pass and an epoch with every channel in it take about 15,500 cycles,
    // so a chain has ended once no packet has begun for this many cycles
    // after its last one.
    localparam int CHAIN_QUIET = 24000;

    // waits until packet index has begun, or the stream has been quiet since the packet before it
    task automatic wait_chain_end(input int index);
        longint quiet_from;
        quiet_from = (index > 0 && index <= packet_count) ? packet_last_cycle[index - 1] : core_cycle;
        while (packet_count <= index && beat_in_packet == 0 && core_cycle < quiet_from + CHAIN_QUIET)
            #1000;
        while (packet_count <= index && beat_in_packet != 0)
            #1000;
    endtask

    // The chains of consecutive live blocks and their replay counts. The chain
    // of each block but the last ends at the next live packet; the last one's
    // end is that packet too, or with bounded a quiet stream after its replays.
    task automatic check_chains(input string name, input int from, input int first_block, input int count,
                                input int replays_first, input int replays_max, input real timeout_us,
                                input bit bounded = 1'b0);
        int live;
        int next;
        int replays;
        check_begin(name);
        for (int m = 0; m < count; m++) begin
            replays = (replays_first + m < replays_max) ? replays_first + m : replays_max;
            wait_live(first_block + m, from, timeout_us, live);
            if (live < 0) begin
                check_true(1'b0, $sformatf("no live packet for block %0d", first_block + m));
                break;
            end
            if (bounded && m == count - 1) begin
                wait_packets(live + replays + 1, timeout_us);
                wait_chain_end(live + replays + 1);
            end else begin
                wait_packets(live + replays + 2, timeout_us);
            end
            next = first_live_after(live + 1);
            if (bounded && m == count - 1 && next < 0 && packet_count == live + replays + 1)
                next = packet_count;
            check_true(next == live + replays + 1,
                       $sformatf("block %0d: %0d replay packets, expected %0d", first_block + m,
                                 (next < 0 ? packet_count : next) - live - 1, replays));
            for (int r = 0; r < replays && live + 1 + r < packet_count; r++)
                check_true(packet_kind_index(live + 1 + r) == {2'd1, 2'(r)},
                           $sformatf("block %0d: packet %0d header %h is not replay %0d",
                                     first_block + m, r, packet_header(live + 1 + r), r));
            from = live + 1;
        end
        check_end();
    endtask

    // ------------------------------------------------------------------
    // model cases

    // assistance for later blocks, sent after RUN
    int later_first = 0;
    int later_count = 0;
    bit later_done = 1'b0;
    bit later_sent = 1'b0;

    task automatic send_later();
        longint last;
        assist_send(later_first, later_count, 1'b0, later_sent, last);
        later_done = 1'b1;
    endtask

    task automatic bring_up_case(input string name, output bit ok);
        logic [31:0] ctrl_entries [0:7];
        int ctrl_count;
        bit sent;
        bit header;
        longint last;
        int valid;
        int early_count;

        load_case(name, ok);
        if (!ok)
            return;
        power_on();

        // configuration except the RUN write
        ctrl_count = 0;
        for (int e = 1; e <= apb_count; e++) begin
            if (apb_mem[e][43:32] == ADDR_CTRL && apb_mem[e][0] && ctrl_count < 8) begin
                ctrl_entries[ctrl_count] = apb_mem[e][31:0];
                ctrl_count++;
            end else begin
                apb_write(apb_mem[e][43:32], apb_mem[e][31:0]);
            end
        end

        // assistance: the packets for block 0 now, the rest after RUN
        early_count = assist_count;
        header = 1'b1;
        for (int e = 1; e <= assist_count; e++) begin
            assist_buffer[e - 1] = assist_mem[e][64:0];
            if (header && early_count == assist_count && assist_mem[e][63:56] != TYPE_SYNC
                && assist_mem[e][43:28] != 16'd0)
                early_count = e - 1;
            header = assist_mem[e][64];
        end
        later_first = early_count;
        later_count = assist_count - early_count;
        check_begin("assistance_accepted");
        assist_send(0, early_count, 1'b0, sent, last);
        check_true(sent, "assistance stream stalled");
        check_end();
        wait_us(2.0);
        read_counter(ADDR_CHAN_VALID, valid);
        $display("  CHAN_VALID before RUN %03h", valid);

        // RUN with clk_fe still in reset
        check_begin("case_sets_run");
        check_true(ctrl_count > 0, "apb.hex never sets RUN");
        check_end();
        for (int e = 0; e < ctrl_count; e++)
            apb_write(ADDR_CTRL, ctrl_entries[e]);
        fe_from_file = 1'b1;
        release_samples();
        if (later_count > 0) begin
            $display("  %0d assistance beats for later blocks sent after RUN", later_count);
            fork
                send_later();
            join_none
        end
    endtask

    // random ready with four 8,000-cycle stalls, starting with the first packet
    bit stalls_done = 1'b0;

    task automatic random_stalls();
        wait (packet_count > 0);
        ready_percent = 70;
        for (int s = 0; s < 4; s++) begin
            wait_core_cycles(2000 + $urandom_range(6000));
            ready_stall = 1'b1;
            wait_core_cycles(8000);
            ready_stall = 1'b0;
        end
        ready_percent = 100;
        stalls_done = 1'b1;
    endtask

    // compares the chains of blocks 0 to last_block, or every expected beat when it is negative
    task automatic compare_case(input string name, input bit figure, input int last_block, input bit stalls);
        bit ok;
        int final_packet;
        int epochs;
        int limit;
        int arrived;
        int flagged;
        int drops;
        real deadline;

        bring_up_case(name, ok);
        if (!ok)
            return;
        limit = expect_count;
        if (last_block >= 0)
            for (int p = 0; p < expect_count / 33; p++)
                if (expect_mem[p * 33 + 1][31:30] == 2'd0 && int'(expect_mem[p * 33 + 1][47:32]) == last_block + 1) begin
                    limit = p * 33;
                    break;
                end
        if (stalls)
            fork
                random_stalls();
            join_none
        compare_stream = 1'b1;
        deadline = $realtime + (real'(fe_count) * fe_period) + 1.5e6;
        while (stream_index < limit && $realtime < deadline)
            #1000;

        check_begin({name, "_results"});
        check_true(stream_index == limit,
                   $sformatf("%0d of %0d expected beats arrived", stream_index, limit));
        check_true(stream_mismatches == 0, $sformatf("%0d beats differ from the model", stream_mismatches));
        check_end();
        if (later_count > 0) begin
            check_begin("later_assistance_accepted");
            check_true(later_done && later_sent, "assistance for later blocks not accepted");
            check_end();
        end

        wait_us(5.0);
        check_counters({name, "_counters"}, 0, 0, 0, 0);
        check_begin({name, "_epochs"});
        read_counter(ADDR_EPOCH, epochs);
        check_true(epochs >= limit / 33 && epochs <= limit / 33 + 1,
                   $sformatf("EPOCH_COUNT %0d after %0d packets", epochs, limit / 33));
        check_end();

        if (stalls) begin
            check_begin("random_stalls_done");
            check_true(stalls_done, "the four stalls did not end before the last packet");
            check_end();
            read_counter(ADDR_DROP, drops);
            check_against_expect("random_stall_packets_match", 0, 255, arrived, flagged);
            check_begin("random_stall_drop_count");
            check_true(arrived + drops == expect_count / 33,
                       $sformatf("%0d packets arrived and RESULT_DROP_COUNT is %0d, %0d packets were built",
                                 arrived, drops, expect_count / 33));
            check_end();
            $display("  %0d packets arrived, %0d dropped", arrived, drops);
            check_counters("random_stall_counters", 0, 0, 0, 0);
        end

        if (figure) begin
            // final epoch of block 3 is the packet before the live packet of block 4
            final_packet = -1;
            for (int p = 0; p < expect_count / 33; p++) begin
                if (expect_mem[p * 33 + 1][31:30] == 2'd0 && expect_mem[p * 33 + 1][47:32] == 16'd4)
                    final_packet = p - 1;
            end
            check_begin("ms_cycles_measured");
            check_true(final_packet >= 0 && final_packet < packet_count && ms_start_cycle >= 0,
                       "block 3 final packet or its start sample not seen");
            if (final_packet >= 0 && final_packet < packet_count && ms_start_cycle >= 0) begin
                // measured from the clk_fe edge that takes sample 65535, so the decimator
                // and FIFO latency (a few tens of cycles) are included
                $display("FIGURE ms_cycles %0d", packet_last_cycle[final_packet] - ms_start_cycle);
            end
            check_end();
        end
    endtask

    // expected packet lookup by header fields block, kind and replay index
    function automatic int expected_packet(input logic [19:0] key);
        for (int q = 0; q < expect_count / 33; q++)
            if (expect_mem[q * 33 + 1][47:28] == key)
                return q;
        return -1;
    endfunction

    task automatic check_against_expect(input string name, input int from, input int last_block,
                                        output int arrived, output int flagged_drop);
        int q;
        logic [64:0] got;
        logic [64:0] want;
        check_begin(name);
        arrived = 0;
        flagged_drop = 0;
        for (int p = from; p < packet_count; p++) begin
            q = expected_packet(packet_key(p));
            if (q < 0) begin
                check_true(packet_block(p) > last_block, $sformatf("packet %0d header %h matches no expected packet",
                                                          p, packet_header(p)));
                continue;
            end
            arrived++;
            if (packet_flag(p, 25))
                flagged_drop++;
            for (int b = 0; b < 33; b++) begin
                got = packet_beat[p * 33 + b];
                want = expect_mem[q * 33 + b + 1][64:0];
                if (b == 0) begin
                    got[25] = 1'b0;
                    want[25] = 1'b0;
                end
                check_true(got === want, $sformatf("packet %0d beat %0d: got %h expected %h", p, b, got, want));
            end
        end
        check_end();
    endtask

    task automatic test_backpressure();
        bit ok;
        int arrived;
        int flagged;
        int drops;
        int first_after;
        int built;
        longint stall_start;
        longint stall_end;
        real    stall_until;

        bring_up_case("workload", ok);
        if (!ok)
            return;

        // Stall from the middle of the first packet to 2.9 ms after the first
        // sample: the chain of block 1 fills the second buffer and loses its
        // replay packet, and the live packet of block 2 follows the stall.
        fe_mark_index = FE_LEAD;
        wait (fe_mark_cycle >= 0);
        stall_until = $realtime + 2.9e6;
        wait (packet_count > 0 || beat_in_packet >= 16);
        ready_stall = 1'b1;
        stall_start = core_cycle;
        #(stall_until - $realtime);
        ready_stall = 1'b0;
        stall_end = core_cycle;
        $display("  result_tready held low for %0d cycles", stall_end - stall_start);

        // stop once the first live packet built after the stall is in, which carries the drop flag
        // (the two buffered packets leave within a hundred cycles of the release)
        first_after = -1;
        while (first_after < 0 && rst_fe_n) begin
            #1000;
            for (int p = 0; p < packet_count; p++)
                if (packet_is_live(p) && packet_first_cycle[p] > stall_end + 1000) begin
                    first_after = p;
                    break;
                end
        end
        built = expected_packet(packet_key(first_after)) + 1;
        read_counter(ADDR_DROP, drops);
        check_against_expect("stall_packets_match", 0, 255, arrived, flagged);
        check_begin("stall_drop_count");
        check_true(built > 0, "the live packet after the stall matches no expected packet");
        check_true(arrived + drops == built,
                   $sformatf("%0d packets arrived and RESULT_DROP_COUNT is %0d, %0d packets were built",
                             arrived, drops, built));
        check_true(drops > 0, "no packet dropped during the stall");
        check_true(flagged > 0, "no arriving packet flags the drops");
        check_end();
        $display("  %0d packets arrived, %0d dropped", arrived, drops);
        check_counters("stall_counters", 0, 0, 0, 0);
    endtask

    // ------------------------------------------------------------------
    // engine with random samples

    task automatic bring_up_random(input int replays, input logic [11:0] handover_mask, input bit quiet_filter);
        int count;
        int valid;
        if (quiet_filter) begin
            // every channel stays weak and the NCO words equal the assisted rates
            apb_write(ADDR_NOISE_REF, 32'hF_FFFF);
            apb_write(ADDR_CARR_GAIN, 32'h0);
        end
        write_config(replays, 1'b0, 12'hFFF);
        for (int c = 0; c < 12; c++) begin
            if (handover_mask[c]) begin
                count = build_handover(c, 0, 32'h0800_0000 + 32'(c * 4096), 32'h0100_0000 + 32'(c * 256), 32'h0);
                send_built(count, "hand-over");
                count = build_los_zero(c, 0);
                send_built(count, "line of sight");
            end
        end
        wait_us(2.0);
        check_begin("handovers_before_run");
        read_counter(ADDR_CHAN_VALID, valid);
        check_true(valid == int'(handover_mask), $sformatf("CHAN_VALID %03h, expected %03h", valid, handover_mask));
        check_end();
        fe_from_file = 1'b0;
        start_engine(replays);
    endtask

    task automatic check_register_map();
        logic [31:0] data;
        bit error;
        check_begin("register_defaults");
        apb_read(ADDR_ID, data);
        check_true(data == ID_VALUE, $sformatf("ID %h", data));
        for (int r = 1; r <= 16; r++) begin
            apb_read(12'(r * 4), data);
            check_true((data & config_mask[r]) == config_default[r],
                       $sformatf("register %03h reads %h, default %h", r * 4, data, config_default[r]));
        end
        for (int r = 0; r < 9; r++) begin
            apb_read(12'h080 + 12'(r * 4), data);
            check_true((data & ~32'h2) == 32'h0,
                       $sformatf("status register %03h reads %h before RUN", 32'h080 + r * 4, data));
        end
        check_end();

        check_begin("register_errors");
        apb_access(1'b0, 12'h044, 32'h0, 1'b0, data, error);
        check_true(error && data == 32'h0, $sformatf("read of 044: PSLVERR %b data %h", error, data));
        apb_access(1'b0, 12'h0A4, 32'h0, 1'b0, data, error);
        check_true(error && data == 32'h0, $sformatf("read of 0A4: PSLVERR %b data %h", error, data));
        apb_access(1'b0, 12'hFFC, 32'h0, 1'b0, data, error);
        check_true(error && data == 32'h0, $sformatf("read of FFC: PSLVERR %b data %h", error, data));
        apb_access(1'b1, ADDR_ID, 32'h1234_5678, 1'b0, data, error);
        check_true(error, "write to ID ended without PSLVERR");
        apb_access(1'b1, ADDR_GAP, 32'h1234, 1'b0, data, error);
        check_true(error, "write to GAP_COUNT ended without PSLVERR");
        apb_access(1'b1, 12'h050, 32'h1234, 1'b0, data, error);
        check_true(error, "write to 050 ended without PSLVERR");
        apb_read(ADDR_ID, data);
        check_true(data == ID_VALUE, $sformatf("ID %h after the write", data));
        apb_read(ADDR_GAP, data);
        check_true(data == 32'h0, $sformatf("GAP_COUNT %h after the write", data));
        check_end();
    endtask

    task automatic check_config_readback(input string name);
        logic [31:0] data;
        check_begin(name);
        for (int r = 1; r <= 16; r++) begin
            apb_read(12'(r * 4), data);
            check_true((data & config_mask[r]) == (config_value[r] & config_mask[r]),
                       $sformatf("register %03h reads %h, expected %h", r * 4, data, config_value[r]));
        end
        check_end();
    endtask

    // after presetn the pclk registers hold their defaults
    task automatic rewrite_config();
        logic [31:0] saved [0:16];
        saved = config_value;
        config_value = config_default;
        config_writes = 0;
        apb_write(ADDR_CTRL, saved[1]);
        for (int r = 2; r <= 16; r++)
            if (saved[r] != config_default[r])
                apb_write(12'(r * 4), saved[r]);
    endtask

    // ------------------------------------------------------------------
    // each reset alone in mid-traffic

    task automatic test_reset_each();
        logic [31:0] data;
        bit error;
        bit ok;
        bit sent;
        longint last;
        int value;
        int from;
        int apb_from;
        int live;
        int block;
        int count;
        int last_live_block;
        int kept_block;
        int replays;

        power_on();
        check_register_map();
        bring_up_random(3, 12'h00F, 1'b1);
        sync_traffic = 1'b1;
        ready_percent = 80;

        // presetn while the chain of block 1 runs
        check_begin("apb_reset_alone");
        wait_live(1, 0, 2500.0, live);
        apb_from = packet_count;
        while (packet_count <= apb_from || packet_is_live(packet_count - 1))
            @(negedge clk_core);
        last_live_block = -1;
        for (int p = packet_count - 1; p >= 0; p--)
            if (packet_is_live(p)) begin
                last_live_block = packet_block(p);
                break;
            end
        apb_from = packet_count;
        // no gap since RUN, so the gap-free count is the block number plus one
        replays = (last_live_block + 1 < 3) ? last_live_block + 1 : 3;
        @(negedge pclk);
        #1 presetn = 1'b0;
        wait_us(1.0);
        @(negedge pclk);
        #1 presetn = 1'b1;
        apb_access(1'b0, ADDR_EPOCH, 32'h0, 1'b1, data, error);
        check_true(!error && data == 32'h0, $sformatf("first access after presetn: PSLVERR %b EPOCH_COUNT %h", error, data));
        $display("  first access after presetn held for %0d wait states", apb_last_waits);
        for (int r = 1; r <= 16; r++) begin
            apb_read(12'(r * 4), data);
            check_true((data & config_mask[r]) == config_default[r],
                       $sformatf("register %03h reads %h after presetn", r * 4, data));
        end
        apb_read(ADDR_STATUS, data);
        check_true(data[0], "core stopped after presetn alone");
        rewrite_config();
        wait_status(32'h3, 32'h1, 50.0, ok);
        check_true(ok, "configuration transfer after presetn did not complete");
        check_end();
        check_config_readback("config_after_apb_reset");
        check_chains("replays_after_run", 0, 0, 2, 0, 3, 1500.0);

        // rst_fe_n once the chain of block 2 has ended
        check_begin("fe_reset_alone");
        wait_live(2, 0, 1500.0, live);
        wait_packets(live + 3, 1500.0);
        kept_block = 3;
        from = packet_count;
        rst_fe_n = 1'b0;
        wait_us(0.5);
        apb_access(1'b0, ADDR_STATUS, 32'h0, 1'b0, data, error);
        check_true(!error, "STATUS read during rst_fe_n ended with PSLVERR");
        wait_us(1.5);
        @(negedge clk_fe);
        #1 rst_fe_n = 1'b1;
        wait_us(5.0);
        read_counter(ADDR_GAP, value);
        check_true(value == 1, $sformatf("GAP_COUNT %0d after one capture gap", value));
        read_counter(ADDR_CHAN_VALID, value);
        check_true(value == 0, $sformatf("CHAN_VALID %03h after the gap", value));
        wait_live(kept_block, from, 1500.0, live);
        check_true(live >= 0, $sformatf("no live packet for block %0d after the gap", kept_block));
        if (live >= 0) begin
            check_true(packet_flag(live, 27), "live packet after the gap does not flag it");
            for (int p = from; p < packet_count; p++)
                check_true(p == live || !packet_flag(p, 27), $sformatf("packet %0d flags a gap too", p));
        end
        check_end();
        // the chain after presetn ended before the gap, and the kept block comes next
        check_chains("schedule_through_apb_reset", apb_from, last_live_block + 1, 1, replays, 3, 1500.0);
        check_chains("replays_after_fe_reset", from, kept_block, 1, 0, 3, 1500.0);

        // rst_core_n in the middle of a result packet
        check_begin("core_reset_alone");
        ready_percent = 50;
        sync_traffic = 1'b0;
        while (assist_busy)
            @(negedge clk_core);
        wait (beat_in_packet >= 5);
        @(posedge clk_core);
        #1 rst_core_n = 1'b0;
        wait_us(0.3);
        for (int r = 0; r < 9; r++) begin
            apb_access(1'b0, 12'h080 + 12'(r * 4), 32'h0, 1'b0, data, error);
            check_true(error && data == 32'h0,
                       $sformatf("status %03h during rst_core_n: PSLVERR %b data %h", 32'h080 + r * 4, error, data));
        end
        apb_access(1'b0, ADDR_ID, 32'h0, 1'b0, data, error);
        check_true(!error && data == ID_VALUE, "ID read during rst_core_n failed");
        apb_access(1'b1, ADDR_CHAN_ENABLE, config_value[2], 1'b0, data, error);
        check_true(!error, "configuration write during rst_core_n ended with PSLVERR");
        check_true(apb_last_waits < 100, $sformatf("configuration write held %0d cycles", apb_last_waits));
        wait_us(1.5);

        // release with an APB access and a SYNC beat in the first cycles
        void'(build_sync());
        @(negedge pclk);
        #1 rst_core_n = 1'b1;
        fork
            assist_send(0, 1, 1'b1, sent, last);
            apb_access(1'b0, ADDR_ID, 32'h0, 1'b1, data, error);
        join
        check_true(sent, "SYNC beat after rst_core_n not accepted");
        check_true(!error && data == ID_VALUE, $sformatf("first access after rst_core_n: PSLVERR %b ID %h", error, data));
        wait_status_readable(5.0, ok);
        check_true(ok, "status reads still end with PSLVERR after rst_core_n");
        wait_status(32'h3, 32'h1, 50.0, ok);
        check_true(ok, "engine does not run on the reloaded configuration");
        check_end();
        check_config_readback("config_after_core_reset");
        check_counters("counters_after_core_reset", 0, 0, 0, 0);

        // The sweep ends in rst_core_n with no packet cut, so a SYNC beat follows it.
        config_sweep();
        check_begin("sync_after_config_sweep");
        void'(build_sync());
        send_built(1, "SYNC");
        check_end();
        check_config_readback("config_sweep_readback");
        check_counters("config_sweep_counters", 0, 0, 0, 0);

        check_begin("service_after_core_reset");
        read_counter(ADDR_CHAN_VALID, value);
        check_true(value == 0, $sformatf("CHAN_VALID %03h after rst_core_n", value));
        from = packet_count;
        next_live_block(block);
        count = build_handover(5, block + 1, 32'h0123_4567, 32'h0765_4321, 32'h0);
        send_built(count, "hand-over");
        // the hand-over is applied once the chain of the block before it has ended
        wait_live(block, from, 2500.0, live);
        if (live >= 0)
            wait_chain_end(live + 1);
        wait_us(5.0);
        read_counter(ADDR_CHAN_VALID, value);
        check_true(value == 32'h020, $sformatf("CHAN_VALID %03h after a hand-over to channel 5", value));
        for (int p = from; p < packet_count; p++)
            check_true(!packet_flag(p, 27), $sformatf("packet %0d flags a gap after rst_core_n", p));
        check_end();
        check_chains("replays_after_core_reset", from, 0, 1, 0, 3, 1500.0, 1'b1);
        check_chains("config_sweep_schedule", from, 0, 1, 0, 3, 1500.0, 1'b1);

        // presetn across two result packets, so at least one epoch ends in it
        check_begin("status_after_long_apb_reset");
        read_counter(ADDR_EPOCH, value);
        from = packet_count;
        @(negedge pclk);
        #1 presetn = 1'b0;
        wait_packets(from + 2, 2500.0);
        wait_us(5.0);
        @(negedge pclk);
        #1 presetn = 1'b1;
        for (int r = 0; r < 20; r++) begin
            read_counter(ADDR_EPOCH, count);
            check_true(count == 0 || count > value,
                       $sformatf("EPOCH_COUNT %0d in read %0d after presetn, %0d before it", count, r, value));
        end
        check_true(count > value, $sformatf("EPOCH_COUNT still %0d twenty reads after presetn", count));
        check_end();
    endtask

    // ------------------------------------------------------------------
    // minimum reset lengths from random start states

    task automatic random_traffic();
        ready_percent = 40 + $urandom_range(60);
        sync_traffic = 1'b1;
        #(real'($urandom_range(150000)));
    endtask

    task automatic test_reset_min();
        logic [31:0] data;
        bit ok;
        int gaps;
        int value;
        int from;
        int live;
        int scenario;
        int replays;
        string label;

        power_on();
        bring_up_random(3, 12'h000, 1'b0);
        wait_live(1, 0, 2500.0, live);
        gaps = 0;
        for (int round = 0; round < 4; round++) begin
            scenario = round % 4;
            case (scenario)
                0: label = "fe";
                1: label = "core";
                2: label = "apb";
                default: label = "all";
            endcase
            random_traffic();
            from = packet_count;
            check_begin($sformatf("min_reset_%s_%0d", label, round));

            case (scenario)
                0: begin
                    rst_fe_n = 1'b0;
                    #(fe_reset_min());
                    rst_fe_n = 1'b1;
                    gaps++;
                end
                1: begin
                    rst_core_n = 1'b0;
                    #(core_reset_min());
                    rst_core_n = 1'b1;
                    gaps = 0;
                end
                2: begin
                    while (apb_psel)
                        #1;
                    presetn = 1'b0;
                    #(apb_reset_min());
                    presetn = 1'b1;
                end
                default: begin
                    while (apb_psel)
                        #1;
                    rst_fe_n = 1'b0;
                    rst_core_n = 1'b0;
                    presetn = 1'b0;
                    fork
                        begin #(fe_reset_min()); rst_fe_n = 1'b1; end
                        begin #(core_reset_min()); rst_core_n = 1'b1; end
                        begin #(apb_reset_min()); presetn = 1'b1; end
                    join
                    gaps = 0;
                end
            endcase
            sync_traffic = 1'b0;
            ready_percent = 100;
            wait_us(1.0);

            if (scenario == 1)
                check_config_readback($sformatf("min_reset_%s_%0d_config", label, round));
            wait_status_readable(5.0, ok);
            check_true(ok, "status reads end with PSLVERR");
            if (scenario >= 2) begin
                for (int r = 1; r <= 16; r++) begin
                    apb_read(12'(r * 4), data);
                    check_true((data & config_mask[r]) == config_default[r],
                               $sformatf("register %03h reads %h after presetn", r * 4, data));
                end
                apb_read(ADDR_STATUS, data);
                check_true(data[0] == (scenario == 2), $sformatf("STATUS %h after presetn", data));
                rewrite_config();
            end
            wait_status(32'h3, 32'h1, 50.0, ok);
            check_true(ok, "engine not running with no transfer pending");
            wait_us(5.0);
            check_end();
            check_counters($sformatf("min_reset_%s_%0d_counters", label, round), 0, gaps, 0, 0);

            // service comes back with the replay count the gap-free blocks allow
            // The first round ends at the next live packet, so that rst_core_n
            // in the next one meets a chain; the others end once the stream is
            // quiet.
            if (scenario == 1 || scenario == 3) begin
                check_chains($sformatf("min_reset_%s_%0d_chains", label, round), from, 0, 1, 0, 3, 2500.0,
                             round >= 1);
            end else begin
                next_live_block(value);
                replays = (scenario == 0) ? 0 : (value < 3 ? value : 3);
                check_chains($sformatf("min_reset_%s_%0d_chains", label, round), packet_count, value,
                             1, replays, 3, 2500.0, round >= 1);
            end
        end
    endtask

    // ------------------------------------------------------------------
    // rst_fe_n at its minimum length in each cycle of a word transfer

    task automatic test_reset_fe_sweep();
        localparam int POINTS = 6;
        int live;
        int value;
        int word;
        int last_block;
        longint delta [0:1];
        longint reference;
        longint latency;

        power_on();
        bring_up_random(0, 12'h000, 1'b0);
        // word 20 + k of each block, from its last port sample on, in clk_core steps
        for (int k = 0; k < POINTS; k++) begin
            word = 20 + k;
            fe_mark_cycle = -1;
            fe_mark_index = (k == 0 ? 2 : 1) * BLOCK_SAMPLES + 32 * (word + 1) - 1;
            while (fe_mark_cycle < 0)
                @(posedge clk_fe);
            #(real'(k) * core_period + 0.5);
            rst_fe_n = 1'b0;
            #(fe_reset_min());
            rst_fe_n = 1'b1;
        end
        last_block = 2 + POINTS - 1;
        wait_live(last_block, 0, 2500.0, live);
        wait_us(5.0);

        // blocks 0 and 1 ran without a reset and give the reference latency
        check_begin("live_latency_reference");
        reference = 0;
        for (int b = 0; b < 2; b++) begin
            live = find_live(b, 0);
            check_true(live >= 0, $sformatf("no live packet for block %0d", b));
            delta[b] = (live >= 0) ? packet_first_cycle[live] - block_end_cycle[b] : 0;
        end
        check_true(delta[0] - delta[1] <= 8 && delta[1] - delta[0] <= 8,
                   $sformatf("block end to live packet %0d and %0d cycles", delta[0], delta[1]));
        reference = delta[1];
        check_end();
        $display("  block end to live packet header: %0d cycles", reference);

        check_begin("fe_reset_sweep_gaps");
        read_counter(ADDR_GAP, value);
        check_true(value == POINTS, $sformatf("GAP_COUNT %0d after %0d resets", value, POINTS));
        check_end();

        // a block after a reset takes exactly 512 new words, so its live packet comes on time
        check_begin("fe_reset_sweep_no_stale_words");
        for (int b = 2; b <= last_block; b++) begin
            live = find_live(b, 0);
            if (live < 0) begin
                check_true(1'b0, $sformatf("no live packet for block %0d", b));
                continue;
            end
            latency = packet_first_cycle[live] - block_end_cycle[b];
            check_true(latency - reference <= 40 && reference - latency <= 40,
                       $sformatf("block %0d live packet %0d cycles after its last sample, reference %0d",
                                 b, latency, reference));
            // the next reset comes before this live packet is built, except after the last block
            check_true(packet_flag(live, 27) == (b < last_block),
                       $sformatf("block %0d gap flag %b", b, packet_flag(live, 27)));
        end
        check_end();
        check_counters("fe_reset_sweep_counters", 0, POINTS, 0, 0);
    endtask

    // ------------------------------------------------------------------
    // presetn and rst_core_n in each cycle of a configuration transfer

    task automatic config_sweep();
        localparam int POINTS = 16;
        logic [31:0] data;
        bit ok;
        bit error;
        int value;
        int from;
        longint done_cycle;
        string label;

        for (int parity = 0; parity < 2; parity++) begin
            for (int which = 0; which < 2; which++) begin
                if (which == 0)
                    label = "apb_reset";
                else
                    label = "core_reset";
                if (parity == 0)
                    label = {label, "_odd_writes"};
                else
                    label = {label, "_even_writes"};
                check_begin({"config_sweep_", label});
                for (int k = 0; k < POINTS; k++) begin
                    wait_status(32'h3, 32'h1, 50.0, ok);
                    check_true(ok, $sformatf("point %0d: engine idle or transfer pending before the write", k));

                    // make the write under test the odd or even one
                    if ((config_writes % 2) != parity) begin
                        apb_write(ADDR_CHAN_ENABLE, config_value[2]);
                        wait_status(32'h2, 32'h0, 20.0, ok);
                    end
                    apb_write(ADDR_CHAN_ENABLE, config_value[2]);
                    done_cycle = apb_done_cycle;
                    while (core_cycle < done_cycle + longint'(k))
                        @(posedge clk_core);
                    #0.7;
                    if (which == 0) begin
                        presetn = 1'b0;
                        #(apb_reset_min());
                        presetn = 1'b1;
                    end else begin
                        rst_core_n = 1'b0;
                        #(core_reset_min());
                        rst_core_n = 1'b1;
                    end
                    wait_us(0.5);

                    if (which == 0) begin
                        apb_read(ADDR_CTRL, data);
                        check_true(data == 32'h0, $sformatf("point %0d: CTRL %h after presetn", k, data));
                        apb_read(ADDR_STATUS, data);
                        check_true(data[0], $sformatf("point %0d: core stopped after presetn", k));
                        rewrite_config();
                        wait_status(32'h3, 32'h1, 50.0, ok);
                        check_true(ok, $sformatf("point %0d: transfer after presetn did not complete", k));
                    end else begin
                        wait_status_readable(5.0, ok);
                        check_true(ok, $sformatf("point %0d: status unreadable after rst_core_n", k));
                        wait_status(32'h3, 32'h1, 50.0, ok);
                        check_true(ok, $sformatf("point %0d: core not running on the reloaded configuration", k));
                        apb_read(ADDR_CHAN_ENABLE, data);
                        check_true(data == config_value[2], $sformatf("point %0d: CHAN_ENABLE %h", k, data));
                        apb_read(ADDR_CTRL, data);
                        check_true(data == config_value[1], $sformatf("point %0d: CTRL %h", k, data));
                        read_counter(ADDR_GAP, value);
                        check_true(value == 0, $sformatf("point %0d: GAP_COUNT %0d", k, value));
                        read_counter(ADDR_OVERRUN, value);
                        check_true(value == 0, $sformatf("point %0d: OVERRUN_COUNT %0d", k, value));
                    end

                    // a further transfer completes
                    apb_access(1'b1, ADDR_CHAN_ENABLE, config_value[2], 1'b0, data, error);
                    check_true(!error && apb_last_waits < 200,
                               $sformatf("point %0d: write after the reset: PSLVERR %b, %0d waits", k, error, apb_last_waits));
                    wait_status(32'h2, 32'h0, 20.0, ok);
                    check_true(ok, $sformatf("point %0d: transfer after the reset never completed", k));
                end
                check_end();
            end
        end
    endtask

    // ------------------------------------------------------------------
    // assistance errors

    // A packet for the next live block is applied as soon as the engine is
    // idle, so at the latest when a running chain ends; with no replay that is
    // one pass and one epoch.
    task automatic wait_engine_idle();
        wait_core_cycles(CHAIN_QUIET);
        wait_us(5.0);
    endtask

    task automatic send_malformed(input int count, input logic [64:0] beats [0:7]);
        for (int b = 0; b < count; b++)
            assist_buffer[b] = beats[b];
        send_built(count, "malformed");
    endtask

    // RUN falls while block 0 lacks its last word and rises again in the
    // cycle that pops a word, or in a cycle next to it. No packet may begin
    // until the engine has taken a whole block since the last try.
    task automatic restart_before_block_end();
        localparam int  WORD_510_END = 32 * 511 - 1;
        localparam real MARGIN = 0.5;
        int  leads [0:2] = '{4, 3, 5};
        logic [31:0] data;
        bit  error;
        bit  ok;
        bit  found;
        int  first_word;
        int  restart_index;
        int  from;
        real word_edge;
        real pop_sync;
        real run_sync;
        real write_edge;

        check_begin("restart_before_block_end");
        from = packet_count;
        restart_index = 0;
        foreach (leads[t]) begin
            // We restart block 0 with rst_fe_n rather than RUN, because a run
            // start would drop a block that the try before may have completed.
            if (t > 0) begin
                wait_us(1.0);
                rst_fe_n = 1'b0;
                #(fe_reset_min());
                @(negedge clk_fe);
                #1 rst_fe_n = 1'b1;
            end
            fe_mark_cycle = -1;
            fe_mark_index = FE_LEAD + WORD_510_END;
            wait (fe_mark_cycle >= 0);
            check_true(packet_count == from && beat_in_packet == 0,
                       $sformatf("a result packet began before try %0d", t));

            // stop between the stores of words 510 and 511
            #200;
            apb_write(ADDR_CTRL, 32'h0);
            wait_status(32'h1, 32'h0, 20.0, ok);
            check_true(ok, $sformatf("try %0d: engine still running after RUN fell", t));

            // A word's write pointer moves at the clk_fe edge after its last
            // sample, and the word pops two cycles after the pointer reaches
            // its first clk_core stage. RUN acts six cycles after its request
            // reaches its own first stage, so the first try picks a word whose
            // pointer arrives four cycles after the request. The other tries
            // take three and five cycles, to still meet the pop if either
            // crossing gains or loses a stage. Edges closer than MARGIN are
            // avoided.
            found = 1'b0;
            first_word = (fe_rise_index - FE_LEAD) / 32 + 2;
            for (int w = first_word; w < first_word + 64 && !found; w++) begin
                word_edge = fe_rise_time + real'(FE_LEAD + 32 * (w + 1) - fe_rise_index) * fe_rise_period;
                pop_sync = core_rise_time
                           + ($floor((word_edge - core_rise_time) / core_rise_period) + 1.0) * core_rise_period;
                if (pop_sync - word_edge < MARGIN || word_edge - (pop_sync - core_rise_period) < MARGIN)
                    continue;
                run_sync = pop_sync - real'(leads[t]) * core_rise_period;
                write_edge = pclk_rise_time
                             + $ceil((run_sync - core_rise_period + MARGIN - pclk_rise_time) / PCLK_PERIOD) * PCLK_PERIOD;
                found = write_edge < run_sync - MARGIN && write_edge - PCLK_PERIOD > $realtime + 5.0;
            end
            check_true(found, $sformatf("try %0d: no word to time the restart against", t));
            if (found) begin
                #(write_edge - PCLK_PERIOD / 2.0 - $realtime - 1.0);
                @(negedge pclk);
                restart_index = fe_index;
                apb_access(1'b1, ADDR_CTRL, 32'h1, 1'b1, data, error);
                check_true(!error && apb_last_waits == 0,
                           $sformatf("try %0d: RUN write: PSLVERR %b, %0d waits", t, error, apb_last_waits));
            end
        end
        wait (fe_index >= restart_index + 32 * 500);
        check_true(packet_count == from && beat_in_packet == 0,
                   "a result packet began within 500 words of the last restart");
        check_end();

        // clean start for the rest of the run
        apb_write(ADDR_CTRL, 32'h0);
        wait_status(32'h1, 32'h0, 20.0, ok);
        rst_fe_n = 1'b0;
        wait_us(1.0);
        start_engine(0);
    endtask

    task automatic test_assist_errors();
        logic [64:0] beats [0:7];
        logic [31:0] data;
        bit ok;
        bit sent;
        longint last;
        longint accepted [0:2];
        int value;
        int live;
        int block;
        int count;
        int from;
        int rejects;

        power_on();
        bring_up_random(0, 12'h000, 1'b1);
        restart_before_block_end();

        // malformed packets
        check_begin("assist_malformed");
        rejects = 0;
        next_live_block(block);
        beats = '{default: 65'h0};
        beats[0] = {1'b0, assist_header(TYPE_HANDOVER, 8'd5, 4'd5, block + 1)};
        beats[1] = {1'b0, 64'h1};
        beats[2] = {1'b1, 64'h2};
        send_malformed(3, beats);
        rejects++;
        beats[0] = {1'b0, assist_header(TYPE_LOS, 8'd3, 4'd6, block + 1)};
        beats[2] = {1'b0, 64'h2};
        beats[3] = {1'b0, 64'h3};
        beats[4] = {1'b1, 64'h4};
        send_malformed(5, beats);
        rejects++;
        beats[0] = {1'b0, assist_header(TYPE_RATES, 8'd3, 4'd7, block + 1)};
        beats[2] = {1'b1, 64'h2};
        send_malformed(3, beats);
        rejects++;
        beats[0] = {1'b0, assist_header(8'h05, 8'd2, 4'd1, block + 1)};
        beats[1] = {1'b1, 64'h1};
        send_malformed(2, beats);
        rejects++;
        beats[0] = {1'b1, assist_header(8'hFF, 8'd1, 4'd0, block + 1)};
        send_malformed(1, beats);
        rejects++;
        count = build_handover(12, block + 1, 32'h1, 32'h2, 32'h0);
        send_built(count, "bad channel");
        rejects++;
        beats[0] = {1'b0, assist_header(TYPE_DATABITS, 8'd2, 4'd15, block + 1)};
        beats[1] = {1'b1, 64'h0};
        send_malformed(2, beats);
        rejects++;
        beats[0] = {1'b1, assist_header(TYPE_DATABITS, 8'd2, 4'd3, block + 1)};
        send_malformed(1, beats);
        rejects++;
        void'(build_sync());
        send_built(1, "SYNC");
        wait_us(5.0);
        read_counter(ADDR_REJECT, value);
        check_true(value == rejects, $sformatf("ASSIST_REJECT_COUNT %0d after %0d malformed packets", value, rejects));
        read_counter(ADDR_LATE, value);
        check_true(value == 0, $sformatf("ASSIST_LATE_COUNT %0d", value));
        check_end();

        // a good hand-over still goes through
        check_begin("assist_good_after_errors");
        from = packet_count;
        next_live_block(block);
        count = build_handover(4, block, 32'h0800_0000, 32'h0100_0000, 32'h0);
        send_built(count, "hand-over");
        wait_engine_idle();
        read_counter(ADDR_CHAN_VALID, value);
        check_true(value == 32'h010, $sformatf("CHAN_VALID %03h, expected 010", value));
        check_end();

        // late packet
        check_begin("assist_late");
        next_live_block(block);
        count = build_handover(8, block - 1, 32'h0800_0000, 32'h0100_0000, 32'h0);
        send_built(count, "late hand-over");
        wait_us(5.0);
        read_counter(ADDR_LATE, value);
        check_true(value == 1, $sformatf("ASSIST_LATE_COUNT %0d", value));
        read_counter(ADDR_REJECT, value);
        check_true(value == rejects, $sformatf("ASSIST_REJECT_COUNT %0d", value));
        read_counter(ADDR_CHAN_VALID, value);
        check_true(value == 32'h010, $sformatf("CHAN_VALID %03h after a late hand-over", value));
        check_end();

        // a packet two blocks ahead blocks the stream until it is applied
        check_begin("assist_future_holds_stream");
        from = packet_count;
        next_live_block(block);
        count = build_handover(9, block + 2, 32'h0800_0000, 32'h0100_0000, 32'h0);
        send_built(count, "future hand-over");
        for (int s = 0; s < 3; s++) begin
            void'(build_sync());
            assist_send(0, 1, 1'b0, sent, last);
            accepted[s] = last;
            check_true(sent, "SYNC beat after the future hand-over never accepted");
        end
        wait_live(block + 1, from, 2500.0, live);
        check_true(live >= 0 && accepted[2] > packet_first_cycle[live],
                   "third beat after the held packet accepted before the pass over the block before it");
        check_true(fe_blocks <= block + 2 || accepted[2] <= block_end_cycle[block + 2] + 3000,
                   $sformatf("stream held until cycle %0d, block %0d ended at %0d",
                             accepted[2], block + 2, block_end_cycle[block + 2]));
        wait_us(5.0);
        read_counter(ADDR_CHAN_VALID, value);
        check_true(value == 32'h210, $sformatf("CHAN_VALID %03h after the future hand-over", value));
        check_end();

        // rst_core_n in the middle of a packet, whose payload looks like unknown headers
        check_begin("assist_core_reset_mid_packet");
        count = build_handover(10, 0, 32'hEE00_0000, 32'h0, 32'hEE00_0000);
        assist_buffer[2] = {1'b0, 32'hEE00_0001, 32'h0};
        assist_buffer[4] = {1'b1, 32'hEE00_0000, 32'h0};
        assist_send(0, 2, 1'b0, sent, last);
        fork
            begin
                @(posedge clk_core);
                #1 rst_core_n = 1'b0;
                #(core_reset_min() + 200.0);
                @(negedge clk_core);
                #1 rst_core_n = 1'b1;
            end
            begin
                wait (rst_core_n == 1'b0);
                assist_send(2, 3, 1'b0, sent, last);
            end
        join
        check_true(sent, "rest of the cut packet not accepted");
        wait_status_readable(5.0, ok);
        wait_status(32'h3, 32'h1, 50.0, ok);
        check_true(ok, "engine not running after rst_core_n");
        from = packet_count;
        next_live_block(block);
        count = build_handover(11, block, 32'h0800_0000, 32'h0100_0000, 32'h0);
        send_built(count, "hand-over");
        wait_engine_idle();
        read_counter(ADDR_REJECT, value);
        check_true(value == 0, $sformatf("ASSIST_REJECT_COUNT %0d after the cut packet", value));
        read_counter(ADDR_LATE, value);
        check_true(value == 0, $sformatf("ASSIST_LATE_COUNT %0d after the cut packet", value));
        apb_read(ADDR_CHAN_VALID, data);
        check_true(data[11] && !data[10], $sformatf("CHAN_VALID %03h after the cut packet and a hand-over", data));
        check_end();
    endtask

    // ------------------------------------------------------------------
    // hand-overs timed against a channel's slot in the live pass

    task automatic test_handover();
        localparam int PASS_START = 20;
        localparam int SLOT = 1040;
        int channel [0:2];
        int offset [0:2];
        int applied_block [0:2];
        logic [31:0] code_base;
        logic [31:0] carr_base;
        logic [63:0] words;
        logic [63:0] expected;
        longint target;
        bit sent;
        longint last;
        int count;
        int live;
        int ms_block;
        int value;
        int slot_start;

        channel = '{3, 6, 9};
        offset = '{0, 512, 1028};
        power_on();
        bring_up_random(1, 12'hFFF, 1'b1);

        for (int h = 0; h < 3; h++) begin
            // the pass over block h runs and the hand-over applies at block h + 1
            wait (fe_blocks >= h + 1);
            slot_start = PASS_START + channel[h] * SLOT;
            target = block_end_cycle[h] + longint'(slot_start) + longint'(offset[h]);
            count = build_handover(channel[h], h + 1, 32'h0900_0000 + 32'(h), 32'h0200_0000 + 32'(h), 32'h0);
            while (core_cycle < target - 6)
                @(negedge clk_core);
            assist_send(0, count, 1'b0, sent, last);
            applied_block[h] = h + 1;
            $display("  hand-over of channel %0d committed %0d cycles after the estimated slot start",
                     channel[h], last - block_end_cycle[h] - longint'(slot_start));
        end

        check_chains("handover_schedule", 0, 0, 3, 0, 1, 2500.0);
        wait_live(3, 0, 2500.0, live);
        wait_packets(live + 2, 1500.0);

        check_begin("handover_applied_at_block");
        ms_block = -1;
        for (int p = 0; p < packet_count; p++) begin
            if (packet_is_live(p))
                ms_block = packet_block(p);
            if (ms_block > 3)
                break;
            for (int c = 0; c < 12; c++) begin
                code_base = 32'h0800_0000 + 32'(c * 4096);
                carr_base = 32'h0100_0000 + 32'(c * 256);
                for (int h = 0; h < 3; h++)
                    if (c == channel[h] && ms_block >= applied_block[h]) begin
                        code_base = 32'h0900_0000 + 32'(h);
                        carr_base = 32'h0200_0000 + 32'(h);
                    end
                expected = {code_base, carr_base};
                words = packet_beat[p * 33 + 17 + c][63:0];
                check_true(words == expected, $sformatf("block %0d packet %0d channel %0d words %h, expected %h",
                                                        ms_block, p, c, words, expected));
            end
        end
        read_counter(ADDR_CHAN_VALID, value);
        check_true(value == 32'hFFF, $sformatf("CHAN_VALID %03h", value));
        check_end();
        check_counters("handover_counters", 0, 0, 0, 0);
    endtask

    // ------------------------------------------------------------------
    // forced overrun with a slow clk_core

    task automatic test_overrun();
        int live [0:3];
        int value;
        int flagged;
        logic [3:0] index;
        real spacing;

        power_on();
        bring_up_random(3, 12'h000, 1'b0);
        check_begin("overrun_live_every_ms");
        for (int b = 0; b < 4; b++) begin
            wait_live(b, 0, 1600.0, live[b]);
            check_true(live[b] >= 0, $sformatf("no live packet for block %0d", b));
            if (live[b] < 0)
                break;
            if (b > 0 && live[b - 1] >= 0) begin
                spacing = real'(packet_first_cycle[live[b]] - packet_first_cycle[live[b - 1]]) * core_period;
                check_true(spacing > 0.9e6 && spacing < 1.1e6,
                           $sformatf("live packets of blocks %0d and %0d %.1f us apart", b - 1, b, spacing / 1000.0));
                check_true(live[b] > live[b - 1], "live packets out of order");
            end
        end
        check_end();

        check_begin("overrun_counted");
        wait_us(5.0);
        read_counter(ADDR_OVERRUN, value);
        check_true(value >= 1 && value <= 4, $sformatf("OVERRUN_COUNT %0d over 4 ms", value));
        flagged = 0;
        for (int p = 0; p < packet_count; p++) begin
            if (packet_flag(p, 26))
                flagged++;
            if (p > 0 && !packet_is_live(p)) begin
                index = packet_is_live(p - 1) ? 4'b0100 : packet_kind_index(p - 1) + 4'd1;
                check_true(packet_kind_index(p) == index, $sformatf("packet %0d replay index out of order", p));
            end
        end
        check_true(flagged > 0, "no packet flags the overrun");
        $display("  OVERRUN_COUNT %0d, %0d packets flag an overrun", value, flagged);
        check_end();
        check_counters("overrun_other_counters", -1, 0, 0, 0);
    endtask

    // ------------------------------------------------------------------

    initial begin
        rst_core_n = 1'b0;
        rst_fe_n = 1'b0;
        presetn = 1'b0;
        void'($value$plusargs("test=%s", test_name));
        void'($value$plusargs("cases=%s", case_root));
        void'($value$plusargs("seed=%d", seed));
        void'($value$plusargs("show=%d", show_mismatches));
        void'($value$plusargs("period_ns=%f", core_period));
        if (test_name == "overrun") begin
            // 40 ns leaves 25,000 cycles a millisecond, less than two passes need
            core_period = 40.0;
        end
        // The model runs, the hand-over and assistance runs and the rst_fe_n
        // sweep take their samples two or three times as fast, which leaves
        // out idle cycles between the chains. The model is untimed, and a
        // chain ends well before the next block: one with no replay (about
        // 15,500 cycles) within the 25,000 cycles of a block at three times
        // the rate, and one with a replay (about 31,000 cycles) within the
        // 37,500 at twice it. The sweep steps in clk_core cycles from a port
        // sample, so it still meets every stage of the word's crossing.
        case (test_name)
            "running", "replays_r0", "assist_errors": fe_period = FE_NOMINAL / 3.0;
            "replays_r1", "handover", "reset_fe_sweep": fe_period = FE_NOMINAL / 2.0;
            default: fe_period = FE_NOMINAL;
        endcase
        void'($urandom(seed));
        // about half as long again as a passing run
        case (test_name)
            "workload": watchdog_ns = 8.0e6;
            "backpressure", "running", "handover": watchdog_ns = 6.0e6;
            "replays_r1", "assist_errors": watchdog_ns = 5.0e6;
            "replays_r0": watchdog_ns = 4.0e6;
            "reset_each", "reset_min": watchdog_ns = 12.0e6;
            "reset_fe_sweep": watchdog_ns = 8.0e6;
            default: watchdog_ns = 9.0e6;
        endcase
        clocks_ready = 1'b1;
        $display("test %s, clk_core %.3f ns, clk_fe %.3f ns, seed %0d", test_name, core_period, fe_period, seed);

        case (test_name)
            "workload": compare_case("workload", 1'b1, 3, 1'b0);
            "replays_r1": compare_case("replays_r1", 1'b0, -1, 1'b1);
            "replays_r0": compare_case("replays_r0", 1'b0, -1, 1'b0);
            "running": compare_case("running", 1'b0, -1, 1'b0);
            "reset_each": test_reset_each();
            "reset_min": test_reset_min();
            "reset_fe_sweep": test_reset_fe_sweep();
            "assist_errors": test_assist_errors();
            "backpressure": test_backpressure();
            "handover": test_handover();
            "overrun": test_overrun();
            default: begin
                $display("unknown test %s", test_name);
                failed_checks++;
            end
        endcase

        // continuous checks
        check_count("result_stream_protocol", stream_errors, "protocol errors on the result stream");
        check_count("quiet_during_core_reset", quiet_errors, "cycles with result_tvalid or assist_tready high in rst_core_n");
        check_count("no_unknown_outputs", unknown_errors, "unknown values on the outputs");
        check_count("apb_transfers", apb_errors, "APB transfers ended badly");
        if (cut_packets > 0)
            $display("  %0d result packets cut by rst_core_n", cut_packets);

        if (failed_checks == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL (%0d checks failed)", failed_checks);
        $finish;
    end

endmodule
