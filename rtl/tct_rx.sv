// The receive checker parses every frame that comes back from the MAC, checks its tag and
// checksums, and looks the tag up in the expectation table. Each beat is registered at the
// port and decoded in the next cycle, so the tag is checked in cycle 1 after the tag beat,
// the hashes are registered in cycle 2 and the lookup goes out in cycle 3 with the record
// digest behind it. Both checksums are kept as two carry-save rows modulo 0xFFFF, so no
// carry has to ripple until the verdict, which follows tlast. The frame's statistics event
// is issued once both the table result and the verdict are in.
module tct_rx #(
    parameter int WAYS = 4
) (
    input  logic              clk,
    input  logic              reset,
    input  logic              scan_en,
    input  logic [39:0]       tod_time,
    input  logic [31:0]       signature,
    input  logic [255:0]      rx_axis_tdata,
    input  logic [31:0]       rx_axis_tkeep,
    input  logic              rx_axis_tlast,
    input  logic              rx_axis_tuser,
    input  logic              rx_axis_tvalid,
    output logic              rx_axis_tready,
    output logic              lookup_valid,
    output logic [WAYS*8-1:0] lookup_hash,
    output logic [7:0]        lookup_stream,
    output logic [31:0]       lookup_sequence,
    output logic [31:0]       lookup_digest,
    input  logic              result_valid,
    input  logic              result_hit,
    input  logic              result_match,
    output logic              event_valid,
    output logic [7:0]        event_stream,
    output logic [31:0]       event_sequence,
    output logic              event_hit,
    output logic              event_match,
    output logic              event_checksum_ok,
    output logic              event_mac_error,
    output logic [31:0]       event_latency,
    output logic              count_bad_tag,
    output logic              count_discard
);

    localparam logic [15:0] ETHERTYPE_IPV4 = 16'h0800;
    localparam logic [15:0] ETHERTYPE_IPV6 = 16'h86DD;
    localparam logic [7:0]  PROTOCOL_UDP   = 8'd17;

    // port
    logic        accept;
    logic [1:0]  beat_count;
    logic        tag_next;
    logic        tag_one_ago;
    logic        ready;
    logic        port_ipv4;
    logic        port_ipv6;
    logic        time_clk;

    // port state of the next cycle
    logic [1:0]  beat_count_next;
    logic        port_ipv4_next;
    logic        port_ipv6_next;
    logic [15:0] port_ethertype;
    logic        tag_next_next;
    logic        tag_recent_next;

    // input register
    logic [255:0] in_data;
    logic [31:0]  in_keep;
    logic         in_last;
    logic         in_user;
    logic         in_valid;
    logic         in_tag;
    logic         first;
    logic         second;
    logic [39:0]  in_time;

    // beat decode
    logic [7:0]   beat_byte [32];
    logic [255:0] beat;
    logic         beat_parse_ok;
    logic         parse_ok;

    // frame state from beat 0
    logic         frame_clk;
    logic         frame_parse_ok;
    logic [31:0]  digest_head;
    logic [15:0]  header_sum;
    logic [15:0]  header_carry;
    logic [16:0]  payload_length;
    logic [16:0]  remaining;
    logic [31:0]  below_end;
    logic         ends_here;

    // frame state from beat 1
    logic         second_clk;
    logic [31:0]  digest;
    logic [15:0]  tag_head;
    logic         frame_checks_ok;
    logic         frame_udp_unchecked;

    // frame progress
    logic         frame_tag_seen;
    logic         frame_looked_up;

    // compare record and digest
    logic [415:0] record_head_ipv4;
    logic [415:0] record_head_ipv6;
    logic [415:0] record_tail_ipv4;
    logic [415:0] record_tail_ipv6;
    logic [31:0]  head_crc_ipv4;
    logic [31:0]  head_crc_ipv6;
    logic [31:0]  tail_crc_ipv4;
    logic [31:0]  tail_crc_ipv6;

    // header checks
    logic [15:0]  ipv4_total_length;
    logic [15:0]  ipv6_payload_length;
    logic [16:0]  first_payload_length;
    logic [16:0]  first_remaining;
    logic [16:0]  remaining_next;
    logic [4:0]   end_lane_next;
    logic         end_beyond_next;
    logic         end_before_next;
    logic         ends_here_next;
    logic [15:0]  udp_length;
    logic [15:0]  udp_checksum;
    logic [16:0][15:0] header_rows;
    logic [16:0][15:0] header_last;
    logic         header_sum_ok;
    logic         beat_checks_ok;
    logic         beat_udp_unchecked;

    // UDP checksum
    logic [31:0]  lane_used;
    logic [255:0] masked;
    logic [15:0]  extra_word;
    logic [16:0][15:0] beat_words;
    logic [16:0][15:0] beat_rows;
    logic         sum_valid;
    logic         sum_first;
    logic [3:0][15:0] sum_rows;
    logic [16:0][15:0] total_rows;
    logic [15:0]  udp_sum;
    logic [15:0]  udp_carry;
    logic         udp_sum_ok;

    // tag
    logic [127:0] tag_ipv4;
    logic [127:0] tag_ipv6;
    logic [127:0] tag;
    logic [15:0]  tag_crc_ipv4;
    logic [15:0]  tag_crc_ipv6;
    logic         tag_good_ipv4;
    logic         tag_good_ipv6;
    logic         tag_complete;
    logic         tag_good;
    logic         tag_checked;
    logic         lookup_request;
    logic         tag_clk;
    logic         lookup_pending;
    logic [7:0]   tag_stream;
    logic [31:0]  tag_sequence;
    logic [39:0]  tag_time;
    logic [WAYS*8-1:0] hash;
    logic         hash_clk;
    logic [20:0]  age_low;
    logic [19:0]  age_high;
    logic [19:0]  age_high_borrowed;
    logic [39:0]  age;

    // frame end
    logic         frame_end;
    logic         end_looked_before;
    logic         end_looked_up;
    logic         end_discard;
    logic         long_enough;
    logic         end_checks_ok;
    logic         end_udp_unchecked;
    logic         close_valid;
    logic         close_checks_ok;
    logic         close_udp_unchecked;
    logic         close_mac_error;
    logic         final_valid;
    logic         final_checks_ok;
    logic         final_udp_unchecked;
    logic         final_mac_error;

    // event
    logic         pending_clk;
    logic [7:0]   pending_stream;
    logic [31:0]  pending_sequence;
    logic [31:0]  pending_latency;
    logic         waiting;
    logic         wait_hit;
    logic         wait_match;
    logic         verdict_ready;
    logic         verdict_ok;
    logic         verdict_mac_error;
    logic         fire;
    logic         event_clk;

    // One's-complement carry-save step. The carry out of bit 15 wraps to bit 0, because
    // 2^16 is 1 modulo 0xFFFF, so the rows keep the sum modulo 0xFFFF without a carry chain.
    function automatic logic [1:0][15:0] compress(input logic [15:0] a, input logic [15:0] b, input logic [15:0] c);
        logic [15:0] majority;
        majority = (a & b) | (a & c) | (b & c);
        return {a ^ b ^ c, majority[14:0], majority[15]};
    endfunction

    // Reduces count rows to target rows, as many steps in parallel as each level allows
    function automatic logic [16:0][15:0] reduce_rows(input logic [16:0][15:0] rows, input int count, input int target);
        logic [16:0][15:0] next;
        logic [1:0][15:0]  pair;
        int steps;
        while (count > target) begin
            steps = (count / 3 < count - target) ? count / 3 : count - target;
            next = '0;
            for (int i = 0; i < steps; i++) begin
                pair = compress(rows[3*i], rows[3*i+1], rows[3*i+2]);
                next[2*i]   = pair[1];
                next[2*i+1] = pair[0];
            end
            for (int i = 3 * steps; i < count; i++) begin
                next[i-steps] = rows[i];
            end
            rows  = next;
            count = count - steps;
        end
        return rows;
    endfunction

    // A sum of two rows is zero modulo 0xFFFF when it is 0xFFFF or 0x1FFFE. Two zero rows
    // mean that every word was zero, which a one's-complement check also refuses.
    function automatic logic sum_is_zero(input logic [15:0] a, input logic [15:0] b);
        return (a == ~b) | ((a & b) == 16'hFFFF);
    endfunction

    // tag beat spacing
    // A tag beat is beat 1 of an IPv4 frame and beat 2 of an IPv6 frame. The EtherType is
    // taken at the port when beat 0 is accepted, and tready is registered from the state
    // that the port will have in the next cycle.
    assign tag_next = ((beat_count == 2'd1) & port_ipv4) | ((beat_count == 2'd2) & port_ipv6);

    assign rx_axis_tready = ~reset & ready;
    assign accept         = rx_axis_tvalid & rx_axis_tready;
    assign port_ethertype = {rx_axis_tdata[103:96], rx_axis_tdata[111:104]};

    always_comb begin
        beat_count_next = beat_count;
        if (accept) begin
            if (rx_axis_tlast)
                beat_count_next = 2'd0;
            else if (beat_count != 2'd3)
                beat_count_next = beat_count + 2'd1;
        end
        port_ipv4_next = port_ipv4;
        port_ipv6_next = port_ipv6;
        if (accept & (beat_count == 2'd0)) begin
            port_ipv4_next = port_ethertype == ETHERTYPE_IPV4;
            port_ipv6_next = port_ethertype == ETHERTYPE_IPV6;
        end
    end

    assign tag_next_next   = ((beat_count_next == 2'd1) & port_ipv4_next) | ((beat_count_next == 2'd2) & port_ipv6_next);
    assign tag_recent_next = (accept & tag_next) | tag_one_ago;

    always_ff @(posedge clk) begin
        if (reset) begin
            beat_count  <= 2'd0;
            tag_one_ago <= 1'b0;
            ready       <= 1'b1;
        end else begin
            beat_count  <= beat_count_next;
            tag_one_ago <= accept & tag_next;
            ready       <= ~(tag_next_next & tag_recent_next);
        end
    end

    always_ff @(posedge clk) begin
        port_ipv4 <= port_ipv4_next;
        port_ipv6 <= port_ipv6_next;
    end

    // input register
    always_ff @(posedge clk) begin
        in_data <= rx_axis_tdata;
        in_keep <= rx_axis_tkeep;
        in_last <= rx_axis_tlast;
        in_user <= rx_axis_tuser;
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            in_valid <= 1'b0;
            in_tag   <= 1'b0;
            first    <= 1'b1;
            second   <= 1'b0;
        end else begin
            in_valid <= accept;
            in_tag   <= accept & tag_next;
            if (accept) begin
                first  <= beat_count == 2'd0;
                second <= beat_count == 2'd1;
            end
        end
    end

    // The receive timestamp is the time of day in the cycle the tag beat is accepted.
    tct_clock_gate u_time_gate (
        .clk         (clk),
        .enable      (accept & tag_next),
        .test_enable (scan_en),
        .gated_clk   (time_clk)
    );

    always_ff @(posedge time_clk) begin
        in_time <= tod_time;
    end

    // beat decode
    // The port flags belong to the frame of the beat in the input register, since the next
    // frame's beat 0 is accepted one cycle after that beat at the earliest.
    for (genvar lane = 0; lane < 32; lane++) begin : g_lane
        assign beat_byte[lane]         = in_data[8*lane +: 8];
        assign beat[255-8*lane -: 8] = in_data[8*lane +: 8];
    end

    assign beat_parse_ok = (port_ipv4 & (beat_byte[14] == 8'h45) & (beat_byte[23] == PROTOCOL_UDP)
                            & ~beat_byte[20][5] & (beat_byte[20][4:0] == 5'd0) & (beat_byte[21] == 8'd0))
                         | (port_ipv6 & (beat_byte[14][7:4] == 4'd6) & (beat_byte[20] == PROTOCOL_UDP));

    assign parse_ok = first ? beat_parse_ok : frame_parse_ok;

    // compare record
    // The record is split into the part that beat 0 holds and the part that beat 1 holds.
    // CRC-32 is linear, so the digest is the CRC of the first part from the initial value
    // XOR the CRC of the second part from zero, and beat 0 need not be kept. Each part is
    // taken for both families and the family selects the CRC.
    assign record_head_ipv4 = {4'h0, beat_byte[14][7:4], beat_byte[15], 20'h00000, beat[127:112], beat_byte[23],
                               beat_byte[22], beat[111:96], beat_byte[20][6:5], beat_byte[20][4:0], beat_byte[21],
                               96'h0, beat[47:16], 96'h0, beat[15:0], 77'h0};
    assign record_head_ipv6 = {4'h0, beat_byte[14][7:4], beat_byte[14][3:0], beat_byte[15][7:4], beat_byte[15][3:0],
                               beat[127:112], beat[111:96], beat_byte[20], beat_byte[21], 31'h0, beat[79:0], 237'h0};

    // From beat 1 the record takes bytes 32 to 41 (IPv4) or 32 to 59 (IPv6) as they stand.
    assign record_tail_ipv4 = {339'h0, beat[255:192], 13'h0};
    assign record_tail_ipv6 = {179'h0, beat[255:32], 13'h0};

    tct_crc32 #(
        .WIDTH (416)
    ) u_head_crc_ipv4 (
        .crc_in  (32'hFFFFFFFF),
        .data    (record_head_ipv4),
        .crc_out (head_crc_ipv4)
    );

    tct_crc32 #(
        .WIDTH (416)
    ) u_head_crc_ipv6 (
        .crc_in  (32'hFFFFFFFF),
        .data    (record_head_ipv6),
        .crc_out (head_crc_ipv6)
    );

    tct_crc32 #(
        .WIDTH (416)
    ) u_tail_crc_ipv4 (
        .crc_in  (32'h00000000),
        .data    (record_tail_ipv4),
        .crc_out (tail_crc_ipv4)
    );

    tct_crc32 #(
        .WIDTH (416)
    ) u_tail_crc_ipv6 (
        .crc_in  (32'h00000000),
        .data    (record_tail_ipv6),
        .crc_out (tail_crc_ipv6)
    );

    // lengths
    // The end of the IP packet is 14 + IP length bytes into the frame, and remaining
    // counts the bytes still inside the packet at the start of the next beat.
    assign ipv4_total_length    = {beat_byte[16], beat_byte[17]};
    assign ipv6_payload_length  = {beat_byte[18], beat_byte[19]};
    assign first_payload_length = port_ipv4 ? {1'b0, ipv4_total_length} - 17'd20 : {1'b0, ipv6_payload_length};
    assign first_remaining      = port_ipv4 ? ((ipv4_total_length > 16'd18) ? {1'b0, ipv4_total_length} - 17'd18 : 17'd0)
                                            : {1'b0, ipv6_payload_length} + 17'd22;

    // The lane mask of the next beat is registered with remaining. Its low five bits need
    // only a 5-bit sum of the length, and the rest is a compare of the length itself.
    always_comb begin
        if (first) begin
            remaining_next  = first_remaining;
            end_lane_next   = port_ipv4 ? ipv4_total_length[4:0] - 5'd18 : ipv6_payload_length[4:0] + 5'd22;
            end_beyond_next = port_ipv4 ? (ipv4_total_length >= 16'd50) : (ipv6_payload_length >= 16'd10);
            end_before_next = port_ipv4 & (ipv4_total_length <= 16'd18);
            ends_here_next  = port_ipv4 ? (ipv4_total_length <= 16'd50) : (ipv6_payload_length <= 16'd10);
        end else begin
            remaining_next  = (remaining > 17'd32) ? remaining - 17'd32 : 17'd0;
            end_lane_next   = remaining[4:0];
            end_beyond_next = remaining >= 17'd64;
            end_before_next = remaining <= 17'd32;
            ends_here_next  = remaining <= 17'd64;
        end
    end

    always_ff @(posedge clk) begin
        if (in_valid) begin
            remaining <= remaining_next;
            ends_here <= ends_here_next;
            for (int lane = 0; lane < 32; lane++) begin
                below_end[lane] <= ~end_before_next & (end_beyond_next | (5'(lane) < end_lane_next));
            end
        end
    end

    // IPv4 header checksum
    // Bytes 14 to 31 of beat 0 are reduced to two rows, and bytes 0 and 1 of beat 1 are
    // added when beat 1 is checked.
    always_comb begin
        header_rows = '0;
        for (int i = 0; i < 9; i++) begin
            header_rows[i] = beat[143-16*i -: 16];
        end
        header_rows = reduce_rows(header_rows, 9, 2);
        header_last = '0;
        header_last[0] = header_sum;
        header_last[1] = header_carry;
        header_last[2] = {beat_byte[0], beat_byte[1]};
        header_last = reduce_rows(header_last, 3, 2);
    end

    assign header_sum_ok = sum_is_zero(header_last[0], header_last[1]);

    // beat 1 checks
    assign udp_length   = port_ipv4 ? {beat_byte[6], beat_byte[7]} : {beat_byte[26], beat_byte[27]};
    assign udp_checksum = port_ipv4 ? {beat_byte[8], beat_byte[9]} : {beat_byte[28], beat_byte[29]};

    assign beat_checks_ok     = ({1'b0, udp_length} == payload_length) & (udp_length >= 16'd8)
                              & (port_ipv6 | header_sum_ok) & ~(port_ipv6 & (udp_checksum == 16'd0));
    assign beat_udp_unchecked = port_ipv4 & (udp_checksum == 16'd0);

    tct_clock_gate u_frame_gate (
        .clk         (clk),
        .enable      (in_valid & first),
        .test_enable (scan_en),
        .gated_clk   (frame_clk)
    );

    always_ff @(posedge frame_clk) begin
        frame_parse_ok <= beat_parse_ok;
        digest_head    <= port_ipv4 ? head_crc_ipv4 : head_crc_ipv6;
        header_sum     <= header_rows[0];
        header_carry   <= header_rows[1];
        payload_length <= first_payload_length;
    end

    tct_clock_gate u_second_gate (
        .clk         (clk),
        .enable      (in_valid & second),
        .test_enable (scan_en),
        .gated_clk   (second_clk)
    );

    always_ff @(posedge second_clk) begin
        digest              <= digest_head ^ (port_ipv4 ? tail_crc_ipv4 : tail_crc_ipv6);
        tag_head            <= {beat_byte[30], beat_byte[31]};
        frame_checks_ok     <= beat_checks_ok;
        frame_udp_unchecked <= beat_udp_unchecked;
    end

    // UDP checksum, first stage
    // Beat 0 adds the pseudo-header addresses from byte 26 (IPv4) or 22 (IPv6), later beats
    // add every kept byte before the end of the IP packet. Protocol and UDP length of the
    // pseudo-header come in as an extra word. The 17 words leave as four rows.
    always_comb begin
        for (int lane = 0; lane < 32; lane++) begin
            if (first)
                lane_used[lane] = in_keep[lane] & ((lane >= 26) | ((lane >= 22) & port_ipv6));
            else
                lane_used[lane] = in_keep[lane] & below_end[lane];
            masked[255-8*lane -: 8] = lane_used[lane] ? beat_byte[lane] : 8'h00;
        end
    end

    assign extra_word = first ? 16'(PROTOCOL_UDP) : (second ? udp_length : 16'h0000);

    always_comb begin
        for (int i = 0; i < 16; i++) begin
            beat_words[i] = masked[255-16*i -: 16];
        end
        beat_words[16] = extra_word;
        beat_rows = reduce_rows(beat_words, 17, 4);
    end

    always_ff @(posedge clk) begin
        if (reset)
            sum_valid <= 1'b0;
        else
            sum_valid <= in_valid;
    end

    always_ff @(posedge clk) begin
        sum_first <= first;
        sum_rows  <= beat_rows[3:0];
    end

    // UDP checksum, second stage
    always_comb begin
        total_rows = '0;
        total_rows[0] = sum_first ? 16'h0000 : udp_sum;
        total_rows[1] = sum_first ? 16'h0000 : udp_carry;
        total_rows[5:2] = sum_rows;
        total_rows = reduce_rows(total_rows, 6, 2);
    end

    always_ff @(posedge clk) begin
        if (sum_valid) begin
            udp_sum   <= total_rows[0];
            udp_carry <= total_rows[1];
        end
    end

    // tag
    // bytes 42 to 57 (IPv4) or 62 to 77 (IPv6) of the frame, checked for both families
    assign tag_ipv4 = beat[175:48];
    assign tag_ipv6 = {tag_head, beat[255:144]};
    assign tag      = port_ipv4 ? tag_ipv4 : tag_ipv6;

    tct_crc16 #(
        .WIDTH (112)
    ) u_tag_crc_ipv4 (
        .crc_in  (16'hFFFF),
        .data    (tag_ipv4[127:16]),
        .crc_out (tag_crc_ipv4)
    );

    tct_crc16 #(
        .WIDTH (112)
    ) u_tag_crc_ipv6 (
        .crc_in  (16'hFFFF),
        .data    (tag_ipv6[127:16]),
        .crc_out (tag_crc_ipv6)
    );

    assign tag_good_ipv4  = (tag_ipv4[127:96] == signature) & (tag_crc_ipv4 == tag_ipv4[15:0]);
    assign tag_good_ipv6  = (tag_ipv6[127:96] == signature) & (tag_crc_ipv6 == tag_ipv6[15:0]);
    assign tag_good       = port_ipv4 ? tag_good_ipv4 : tag_good_ipv6;
    assign tag_complete   = ~in_last | (port_ipv4 ? in_keep[25] : in_keep[13]);
    assign tag_checked    = in_valid & in_tag & frame_parse_ok & tag_complete;
    assign lookup_request = tag_checked & tag_good;

    tct_clock_gate u_tag_gate (
        .clk         (clk),
        .enable      (in_valid & in_tag),
        .test_enable (scan_en),
        .gated_clk   (tag_clk)
    );

    always_ff @(posedge tag_clk) begin
        tag_stream   <= tag[95:88];
        tag_sequence <= tag[87:56];
        tag_time     <= tag[55:16];
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            frame_tag_seen  <= 1'b0;
            frame_looked_up <= 1'b0;
        end else if (in_valid) begin
            if (first) begin
                frame_tag_seen  <= 1'b0;
                frame_looked_up <= 1'b0;
            end else begin
                if (in_tag)
                    frame_tag_seen <= 1'b1;
                if (lookup_request)
                    frame_looked_up <= 1'b1;
            end
        end
    end

    // lookup
    assign lookup_stream   = tag_stream;
    assign lookup_sequence = tag_sequence;

    // Ports by position, because a port named sequence cannot be connected by name
    // (sequence is a keyword in SystemVerilog).
    tct_hash #(
        .WAYS (WAYS)
    ) u_hash (
        tag_stream,
        tag_sequence,
        hash
    );

    tct_clock_gate u_hash_gate (
        .clk         (clk),
        .enable      (lookup_pending),
        .test_enable (scan_en),
        .gated_clk   (hash_clk)
    );

    // The age is split at bit 20 and both high halves are formed, so the borrow of the
    // low half only selects one of them in the next cycle.
    always_ff @(posedge hash_clk) begin
        lookup_hash       <= hash;
        age_low           <= {1'b0, in_time[19:0]} - {1'b0, tag_time[19:0]};
        age_high          <= in_time[39:20] - tag_time[39:20];
        age_high_borrowed <= in_time[39:20] + ~tag_time[39:20];
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            lookup_pending <= 1'b0;
            lookup_valid   <= 1'b0;
        end else begin
            lookup_pending <= lookup_request;
            lookup_valid   <= lookup_pending;
        end
    end

    // The tag registers move on with the next tag beat, so the event fields are kept
    // here until the frame's event is issued.
    tct_clock_gate u_pending_gate (
        .clk         (clk),
        .enable      (lookup_valid),
        .test_enable (scan_en),
        .gated_clk   (pending_clk)
    );

    assign age = {age_low[20] ? age_high_borrowed : age_high, age_low[19:0]};

    always_ff @(posedge pending_clk) begin
        lookup_digest    <= digest;
        pending_stream   <= tag_stream;
        pending_sequence <= tag_sequence;
        pending_latency  <= (age[39:32] != 8'd0) ? 32'hFFFFFFFF : age[31:0];
    end

    // frame end
    // Beat 0 can never be a tag beat, so the progress flags of the previous frame are
    // ignored when the frame ends in its first beat. A frame that ends discarded cannot
    // pass the tag check in its last beat, so the discard count does not wait for the tag.
    assign frame_end         = in_valid & in_last;
    assign end_looked_before = ~first & frame_looked_up;
    assign end_looked_up     = end_looked_before | (~first & lookup_request);
    assign end_discard       = ~parse_ok | first | ~(frame_tag_seen | in_tag) | (in_tag & ~tag_complete);

    assign long_enough       = ends_here & ~|(below_end & ~in_keep);
    assign end_checks_ok     = (second ? beat_checks_ok : frame_checks_ok) & long_enough;
    assign end_udp_unchecked = second ? beat_udp_unchecked : frame_udp_unchecked;

    always_ff @(posedge clk) begin
        if (reset) begin
            count_discard <= 1'b0;
            count_bad_tag <= 1'b0;
            close_valid   <= 1'b0;
            final_valid   <= 1'b0;
        end else begin
            count_discard <= frame_end & ~end_looked_before & end_discard;
            count_bad_tag <= frame_end & ~end_looked_up & ~end_discard;
            close_valid   <= frame_end & end_looked_up;
            final_valid   <= close_valid;
        end
    end

    // A looked-up frame whose last beat has tuser set still gives its event, flagged as a
    // MAC error, so that a hit removes its entry and the frame is never counted lost.
    always_ff @(posedge clk) begin
        close_checks_ok     <= end_checks_ok;
        close_udp_unchecked <= end_udp_unchecked;
        close_mac_error     <= in_user;
        final_checks_ok     <= close_checks_ok;
        final_udp_unchecked <= close_udp_unchecked;
        final_mac_error     <= close_mac_error;
    end

    // The UDP rows are complete one cycle after the last beat's second stage.
    assign udp_sum_ok = final_udp_unchecked | sum_is_zero(udp_sum, udp_carry);

    // event
    assign fire = (result_valid | waiting) & verdict_ready;

    always_ff @(posedge clk) begin
        if (reset) begin
            waiting       <= 1'b0;
            verdict_ready <= 1'b0;
            event_valid   <= 1'b0;
        end else begin
            if (fire)
                waiting <= 1'b0;
            else if (result_valid)
                waiting <= 1'b1;
            if (final_valid)
                verdict_ready <= 1'b1;
            else if (fire)
                verdict_ready <= 1'b0;
            event_valid <= fire;
        end
    end

    always_ff @(posedge clk) begin
        if (result_valid) begin
            wait_hit   <= result_hit;
            wait_match <= result_match;
        end
        if (final_valid) begin
            verdict_ok        <= final_checks_ok & udp_sum_ok;
            verdict_mac_error <= final_mac_error;
        end
    end

    tct_clock_gate u_event_gate (
        .clk         (clk),
        .enable      (fire),
        .test_enable (scan_en),
        .gated_clk   (event_clk)
    );

    always_ff @(posedge event_clk) begin
        event_stream      <= pending_stream;
        event_sequence    <= pending_sequence;
        event_latency     <= pending_latency;
        event_hit         <= waiting ? wait_hit : result_hit;
        event_match       <= waiting ? wait_match : result_match;
        event_checksum_ok <= verdict_ok;
        event_mac_error   <= verdict_mac_error;
    end

    // lookup_request is high in the cycle after the tag beat of a looked-up frame was
    // accepted, so the result is due five cycles after it, in cycle 6. A reset inside
    // that window may have cut the lookup short.
    tag_to_result: assert property (@(posedge clk) disable iff (reset)
        !$past(reset) && !$past(reset, 2) && !$past(reset, 3) && !$past(reset, 4)
        |-> result_valid == $past(lookup_request, 5));

    // The next result and the next verdict always come after this frame's event.
    result_wait_free: assert property (@(posedge clk) disable iff (reset)
        result_valid |-> !waiting);

    verdict_wait_free: assert property (@(posedge clk) disable iff (reset)
        final_valid |-> !verdict_ready || fire);

endmodule
