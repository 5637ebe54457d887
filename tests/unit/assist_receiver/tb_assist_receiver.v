// Assistance receiver testbench: good, malformed and cut packets under back-pressure
`timescale 1ns/1ps
module tb_assist_receiver;

    reg          clk = 1'b0;
    reg          rst_n = 1'b0;
    reg  [63:0]  s_tdata = 64'd0;
    reg          s_tvalid = 1'b0;
    reg          s_tlast = 1'b0;
    wire         s_tready;
    wire         st_valid;
    wire [7:0]   st_type;
    wire [3:0]   st_ch;
    wire [15:0]  st_block;
    wire [255:0] st_payload;
    reg          st_ack = 1'b0;
    reg          run_start = 1'b0;
    wire [15:0]  reject_count;

    always #6.6665 clk = ~clk;

    assist_receiver dut (
        .clk(clk), .rst_n(rst_n), .run_start(run_start), .s_tdata(s_tdata), .s_tvalid(s_tvalid), .s_tlast(s_tlast),
        .s_tready(s_tready), .st_valid(st_valid), .st_type(st_type), .st_ch(st_ch),
        .st_block(st_block), .st_payload(st_payload), .st_ack(st_ack),
        .reject_count(reject_count)
    );

    integer errors = 0;
    integer checks = 0;
    integer count_checks = 0;
    integer expected_rejects = 0;
    integer gap_percent = 30;
    integer ack_delay = 2;
    integer full_seen = 0;

    // Expected staged packets
    reg [7:0]   queue_type [0:63];
    reg [3:0]   queue_ch [0:63];
    reg [15:0]  queue_block [0:63];
    reg [255:0] queue_payload [0:63];
    integer     queue_in = 0;
    integer     queue_out = 0;

    // Packet under construction
    reg [63:0]  beat [0:7];
    integer     beat_count;
    integer     last_at;

    function [63:0] header(input [7:0] kind, input [7:0] length, input [3:0] ch, input [15:0] block);
        header = {kind, length, ch, block, 28'd0};
    endfunction

    task make(input [7:0] kind, input [7:0] length, input [3:0] ch, input [15:0] block, input integer beats);
        integer k;
        begin
            beat[0] = header(kind, length, ch, block);
            for (k = 1; k < 8; k = k + 1)
                beat[k] = {$random, $random};
            beat_count = beats;
            last_at = beats - 1;
        end
    endtask

    task expect_staged;
        integer k;
        begin
            queue_type[queue_in % 64]    = beat[0][63:56];
            queue_ch[queue_in % 64]      = beat[0][47:44];
            queue_block[queue_in % 64]   = beat[0][43:28];
            queue_payload[queue_in % 64] = 256'd0;
            for (k = 1; k < beat_count; k = k + 1)
                queue_payload[queue_in % 64][64*(k-1) +: 64] = beat[k];
            queue_in = queue_in + 1;
        end
    endtask

    // Drive the beats with random gaps; tlast sits at last_at
    task send;
        integer k;
        begin
            for (k = 0; k < beat_count; k = k + 1) begin
                while (($random & 32'h7FFFFFFF) % 100 < gap_percent)
                    @(posedge clk);
                s_tvalid <= 1'b1;
                s_tdata  <= beat[k];
                s_tlast  <= (k == last_at);
                @(posedge clk);
                while (!s_tready)
                    @(posedge clk);
                s_tvalid <= 1'b0;
                s_tdata  <= 64'hx;
                s_tlast  <= 1'bx;
            end
        end
    endtask

    task good(input [7:0] kind, input [7:0] length, input [3:0] ch, input [15:0] block);
        begin
            make(kind, length, ch, block, length);
            if (kind != 8'd0)
                expect_staged;
            send;
        end
    endtask

    task bad(input [7:0] kind, input [7:0] length, input [3:0] ch, input integer beats);
        begin
            make(kind, length, ch, 16'h1234, beats);
            expected_rejects = expected_rejects + 1;
            send;
        end
    endtask

    // Sequencer side: take staged packets after a delay and compare them
    integer held = 0;
    always @(posedge clk) begin
        st_ack <= 1'b0;
        if (s_tvalid && !s_tready && st_valid)
            full_seen = full_seen + 1;
        if (st_valid && !st_ack) begin
            held = held + 1;
            if (held >= ack_delay) begin
                held = 0;
                checks = checks + 1;
                if (queue_out >= queue_in) begin
                    $display("ERROR: unexpected packet type %0d ch %0d", st_type, st_ch);
                    errors = errors + 1;
                end else if (st_type !== queue_type[queue_out % 64] || st_ch !== queue_ch[queue_out % 64] ||
                             st_block !== queue_block[queue_out % 64] ||
                             !payload_matches(st_type, st_payload, queue_payload[queue_out % 64])) begin
                    $display("ERROR: packet %0d differs: type %0d ch %0d block %h", queue_out,
                             st_type, st_ch, st_block);
                    errors = errors + 1;
                end
                queue_out = queue_out + 1;
                st_ack <= 1'b1;
            end
        end else begin
            held = 0;
        end
    end

    function payload_matches(input [7:0] kind, input [255:0] got, input [255:0] want);
        integer beats;
        begin
            beats = (kind == 8'd1) ? 4 : (kind == 8'd2) ? 2 : 1;
            payload_matches = (beats == 4) ? (got === want) :
                              (beats == 2) ? (got[127:0] === want[127:0]) : (got[63:0] === want[63:0]);
        end
    endfunction

    task check_rejects(input [8*24-1:0] what);
        begin
            repeat (8) @(posedge clk);
            count_checks = count_checks + 1;
            if (reject_count !== expected_rejects[15:0]) begin
                $display("ERROR: %0s: reject_count %0d, expected %0d", what, reject_count, expected_rejects);
                errors = errors + 1;
            end
        end
    endtask

    // The sequencer's one-cycle pulse as the engine starts running
    task start_run;
        begin
            run_start <= 1'b1;
            @(posedge clk);
            run_start <= 1'b0;
        end
    endtask

    task drain;
        begin
            while (queue_out < queue_in)
                @(posedge clk);
            repeat (4) @(posedge clk);
        end
    endtask

    integer n;

    initial begin
        repeat (3) @(posedge clk);
        if (s_tready !== 1'b0) begin
            $display("ERROR: s_tready high in reset");
            errors = errors + 1;
        end
        rst_n <= 1'b1;

        // The tail of a packet cut by the reset, then a normal stream
        make(8'h01, 8'd5, 4'd2, 16'd7, 3);
        send;
        good(8'h01, 8'd5, 4'd3, 16'h0010);
        good(8'h02, 8'd3, 4'd11, 16'h0011);
        good(8'h00, 8'd1, 4'd0, 16'h0000);
        good(8'h03, 8'd2, 4'd0, 16'hFFFF);
        good(8'h04, 8'd2, 4'd5, 16'h0012);
        drain;
        check_rejects("cut packet after reset");

        // Malformed packets
        bad(8'h05, 8'd2, 4'd0, 2);          // unknown type
        bad(8'hFF, 8'd1, 4'd0, 1);          // unknown type, one beat
        bad(8'h01, 8'd5, 4'd12, 5);         // channel above 11
        bad(8'h02, 8'd4, 4'd1, 4);          // length field not the type's
        bad(8'h01, 8'd5, 4'd1, 3);          // tlast early
        bad(8'h01, 8'd5, 4'd1, 1);          // tlast on the header
        bad(8'h03, 8'd2, 4'd1, 4);          // tlast late
        bad(8'h00, 8'd1, 4'd0, 3);          // SYNC without tlast
        good(8'h02, 8'd3, 4'd7, 16'h0042);
        drain;
        check_rejects("malformed packets");

        // Back-pressure: staging held long, so the input buffer fills
        ack_delay = 60;
        gap_percent = 0;
        for (n = 0; n < 6; n = n + 1)
            good(8'h01, 8'd5, n[3:0], n[15:0]);
        bad(8'h03, 8'd3, 4'd0, 3);
        good(8'h04, 8'd2, 4'd9, 16'h0100);
        drain;
        check_rejects("back-pressure");
        if (full_seen == 0) begin
            $display("ERROR: s_tready never dropped under back-pressure");
            errors = errors + 1;
        end

        // Reset in the middle of a packet; the sender finishes it
        ack_delay = 2;
        gap_percent = 20;
        make(8'h01, 8'd5, 4'd4, 16'h0200, 5);
        fork
            send;
            begin
                repeat (3) @(posedge clk);
                rst_n <= 1'b0;
                repeat (3) @(posedge clk);
                rst_n <= 1'b1;
            end
        join
        expected_rejects = 0;
        good(8'h02, 8'd3, 4'd6, 16'h0300);
        good(8'h00, 8'd1, 4'd0, 16'h0000);
        good(8'h04, 8'd2, 4'd8, 16'h0301);
        drain;
        check_rejects("reset in a packet");

        // The count clears when the engine starts (RUN rising), then counts
        // again from 0
        for (n = 0; n < 3; n = n + 1)
            bad(8'h55, 8'd1, 4'd0, 1);
        good(8'h00, 8'd1, 4'd0, 16'h0000);
        check_rejects("before run start");
        start_run;
        expected_rejects = 0;
        check_rejects("after run start");
        bad(8'h55, 8'd1, 4'd0, 1);
        bad(8'h02, 8'd3, 4'd3, 2);
        good(8'h04, 8'd2, 4'd1, 16'h0500);
        drain;
        check_rejects("rejects after run start");

        // Saturation of the reject count
        gap_percent = 0;
        for (n = 0; n < 65540; n = n + 1) begin
            make(8'h09, 8'd1, 4'd0, 16'd0, 1);
            send;
        end
        expected_rejects = 65535;
        check_rejects("saturation");
        good(8'h03, 8'd2, 4'd2, 16'h0400);
        drain;

        // A run start also clears a saturated count
        start_run;
        expected_rejects = 0;
        check_rejects("run start at saturation");
        bad(8'hFF, 8'd1, 4'd0, 1);
        check_rejects("reject after it");

        if (queue_out != queue_in) begin
            $display("ERROR: %0d packets staged, %0d expected", queue_out, queue_in);
            errors = errors + 1;
        end
        $display("%0d reject counts and %0d packets checked, %0d errors", count_checks, checks, errors);
        $finish;
    end

endmodule
