// Assistance stream receiver. Beats enter a two-entry buffer and are checked
// one per cycle against the header's type, channel and length; a good packet is
// built in staging and offered to the sequencer on its correct tlast, a bad one
// is counted and skipped through its tlast. SYNC packets are checked and dropped.
module assist_receiver (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         run_start,
    input  wire [63:0]  s_tdata,
    input  wire         s_tvalid,
    input  wire         s_tlast,
    output wire         s_tready,
    output wire         st_valid,
    output wire [7:0]   st_type,
    output wire [3:0]   st_ch,
    output wire [15:0]  st_block,
    output wire [255:0] st_payload,
    input  wire         st_ack,
    output wire [15:0]  reject_count
);

    localparam HEADER  = 2'd0;
    localparam PAYLOAD = 2'd1;
    localparam DISCARD = 2'd2;

    // Input buffer
    reg [64:0] entry0;
    reg [64:0] entry1;
    reg        write_ptr;
    reg        read_ptr;
    reg [1:0]  count;
    reg        ready;

    // Packet state
    reg [1:0]   state;
    reg [2:0]   length;
    reg [2:0]   beat;
    reg         staged;
    reg [7:0]   packet_type;
    reg [3:0]   channel;
    reg [15:0]  block;
    reg [255:0] payload;
    reg [15:0]  rejects;

    wire        push = s_tvalid & ready;
    wire [64:0] head = read_ptr ? entry1 : entry0;
    wire        pop  = (count != 2'd0) & (~staged | st_ack);

    wire        last = head[64];
    wire [7:0]  head_type   = head[63:56];
    wire [7:0]  head_length = head[55:48];
    wire [3:0]  head_ch     = head[47:44];

    // Header checks
    reg [2:0] type_length;

    always @(*) begin
        case (head_type)
            8'h00:   type_length = 3'd1;
            8'h01:   type_length = 3'd5;
            8'h02:   type_length = 3'd3;
            8'h03:   type_length = 3'd2;
            8'h04:   type_length = 3'd2;
            default: type_length = 3'd0;
        endcase
    end

    wire header_ok = (type_length != 3'd0) & (head_ch <= 4'd11) &
                     (head_length == {5'd0, type_length});
    wire is_sync   = (type_length == 3'd1);
    wire last_beat = (beat == length - 3'd1);

    wire header_bad  = (state == HEADER) & (~header_ok | (is_sync ^ last));
    wire payload_bad = (state == PAYLOAD) & (last_beat ^ last);
    wire reject      = pop & (header_bad | payload_bad);
    wire commit      = pop & (state == PAYLOAD) & last_beat & last;

    // Input buffer
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_ptr <= 1'b0;
            read_ptr  <= 1'b0;
            count     <= 2'd0;
            ready     <= 1'b0;
        end else begin
            if (push)
                write_ptr <= ~write_ptr;
            if (pop)
                read_ptr <= ~read_ptr;
            count <= count + {1'b0, push} - {1'b0, pop};
            ready <= (count + {1'b0, push} - {1'b0, pop}) != 2'd2;
        end
    end

    always @(posedge clk) begin
        if (push && !write_ptr)
            entry0 <= {s_tlast, s_tdata};
        if (push && write_ptr)
            entry1 <= {s_tlast, s_tdata};
    end

    // Packet state. After reset we skip through the next tlast without counting,
    // since the reset may have cut a packet short.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state   <= DISCARD;
            staged  <= 1'b0;
            rejects <= 16'd0;
        end else begin
            if (st_ack)
                staged <= 1'b0;
            if (commit)
                staged <= 1'b1;

            if (run_start)
                rejects <= 16'd0;
            else if (reject && rejects != 16'hFFFF)
                rejects <= rejects + 16'd1;

            if (pop) begin
                case (state)
                    HEADER:
                        if (!last && (header_bad || !is_sync))
                            state <= header_bad ? DISCARD : PAYLOAD;
                    PAYLOAD:
                        if (last)
                            state <= HEADER;
                        else if (last_beat)
                            state <= DISCARD;
                    default:
                        if (last)
                            state <= HEADER;
                endcase
            end
        end
    end

    // Staging
    always @(posedge clk) begin
        if (pop && state == HEADER) begin
            packet_type <= head_type;
            channel     <= head_ch;
            block       <= head[43:28];
            length      <= type_length;
            beat        <= 3'd1;
        end

        if (pop && state == PAYLOAD) begin
            beat <= beat + 3'd1;
            case (beat)
                3'd1:    payload[63:0]    <= head[63:0];
                3'd2:    payload[127:64]  <= head[63:0];
                3'd3:    payload[191:128] <= head[63:0];
                default: payload[255:192] <= head[63:0];
            endcase
        end
    end

    assign s_tready     = ready;
    assign st_valid     = staged;
    assign st_type      = packet_type;
    assign st_ch        = channel;
    assign st_block     = block;
    assign st_payload   = payload;
    assign reject_count = rejects;

endmodule
