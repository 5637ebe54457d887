// Result stream: sends the dump1 packet buffers in the order they were completed.
// Words are read through the shared dump1 port as the output side frees space,
// and every beat leaves through a two-entry buffer whose head drives the stream.
module result_sender (
    input  wire         clk,
    input  wire         rst_n,
    input  wire [1:0]   pkt_ready,
    output wire [1:0]   buf_busy,
    output wire         d1_req,
    output wire [8:0]   d1_addr,
    input  wire         d1_gnt,
    input  wire [31:0]  d1_rdata,
    output wire [63:0]  m_tdata,
    output wire         m_tvalid,
    output wire         m_tlast,
    input  wire         m_tready
);

    localparam LAST_WORD = 7'd65;

    // Buffer queue
    reg [1:0]  busy;
    reg [1:0]  waiting;

    // Reader
    reg        reading;
    reg        read_buf;
    reg [6:0]  word;
    reg        req;
    reg [7:0]  addr;
    reg [2:0]  req_tag;
    reg [2:0]  credits;

    // Words on their way back from dump1
    reg        grant_q1;
    reg        grant_q2;
    reg [2:0]  tag_q1;
    reg [2:0]  tag_q2;
    reg [31:0] low_word;

    // Output buffer
    reg [63:0] out_data;
    reg        out_valid;
    reg        out_last;
    reg        out_buf;
    reg [63:0] skid_data;
    reg        skid_valid;
    reg        skid_last;
    reg        skid_buf;

    wire grant = req & d1_gnt;
    wire pop   = out_valid & m_tready;

    wire start     = ~reading & (waiting != 2'b00);
    wire start_buf = ~waiting[0];
    wire take      = reading & (~req | grant) & (credits != 3'd0);

    wire        push      = grant_q2 & tag_q2[1];
    wire [63:0] push_data = {d1_rdata, low_word};

    // Queue and busy flags. The reader starts a buffer as soon as it is free,
    // and a buffer in use cannot become ready again, so at most one buffer
    // waits behind the one being read and the order is kept without a queue.
    wire [1:0] started       = {start & start_buf, start & ~start_buf};
    wire [1:0] still_waiting = waiting & ~started;
    wire [1:0] sent          = {pop & out_last & out_buf, pop & out_last & ~out_buf};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            busy    <= 2'b00;
            waiting <= 2'b00;
        end else begin
            waiting <= still_waiting | pkt_ready;
            busy    <= (busy | pkt_ready) & ~sent;
        end
    end

    // Word requests, one credit per word of output space
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            reading  <= 1'b0;
            read_buf <= 1'b0;
            word     <= 7'd0;
            req      <= 1'b0;
            credits  <= 3'd4;
        end else begin
            if (start) begin
                reading  <= 1'b1;
                read_buf <= start_buf;
                word     <= 7'd0;
            end else if (take) begin
                word <= word + 7'd1;
                if (word == LAST_WORD)
                    reading <= 1'b0;
            end

            if (take)
                req <= 1'b1;
            else if (grant)
                req <= 1'b0;

            credits <= credits + {1'b0, pop, 1'b0} - {2'b00, take};
        end
    end

    always @(posedge clk) begin
        if (take) begin
            addr    <= (read_buf ? 8'd80 : 8'd0) + {1'b0, word};
            req_tag <= {read_buf, word[0], word == LAST_WORD};
        end
    end

    // Returning words
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            grant_q1 <= 1'b0;
            grant_q2 <= 1'b0;
        end else begin
            grant_q1 <= grant;
            grant_q2 <= grant_q1;
        end
    end

    always @(posedge clk) begin
        if (grant)
            tag_q1 <= req_tag;
        tag_q2 <= tag_q1;
        if (grant_q2 && !tag_q2[1])
            low_word <= d1_rdata;
    end

    // Output buffer
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_valid  <= 1'b0;
            skid_valid <= 1'b0;
        end else if (pop || !out_valid) begin
            out_valid  <= skid_valid | push;
            skid_valid <= skid_valid & push;
        end else if (push) begin
            skid_valid <= 1'b1;
        end
    end

    // tlast is held low between packets, so it is never unknown after reset
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            out_last <= 1'b0;
        else if (pop || !out_valid)
            out_last <= skid_valid ? skid_last : push & tag_q2[0];
    end

    always @(posedge clk) begin
        if (pop || !out_valid) begin
            if (skid_valid) begin
                out_data <= skid_data;
                out_buf  <= skid_buf;
            end else begin
                out_data <= push_data;
                out_buf  <= tag_q2[2];
            end
        end

        if (push && (skid_valid || (out_valid && !pop))) begin
            skid_data <= push_data;
            skid_last <= tag_q2[0];
            skid_buf  <= tag_q2[2];
        end
    end

    assign buf_busy = busy;
    assign d1_req   = req;
    // Both packet buffers lie in the upper half of dump1, from word 256
    assign d1_addr  = {1'b1, addr};
    assign m_tdata  = out_data;
    assign m_tvalid = out_valid;
    assign m_tlast  = out_last;

endmodule
