// The builder works out the header that a stateless translator returns for each frame sent.
// The first stage maps the template's IPv4 or IPv6 header to the other family (RFC 7915, sections
// 4.1 and 5.1, addresses by RFC 6052) and registers the compare record. The second stage takes its
// CRC-32 digest and the slot hash of every way, and presents the table entry with an insert_valid pulse.
module tct_expect #(
    parameter int WAYS = 4
) (
    input  logic              clk,
    input  logic              reset,
    input  logic              scan_en,
    input  logic [23:0]       age_time,
    input  logic [95:0]       prefix,
    input  logic [2:0]        prefix_code,

    input  logic              frame_valid,
    input  logic [7:0]        frame_stream,
    input  logic [31:0]       frame_sequence,
    input  logic [511:0]      frame_template,

    output logic              insert_valid,
    output logic [WAYS*8-1:0] insert_hash,
    output logic [127:0]      insert_entry
);

    // RFC 6052 address with the IPv4 address embedded after a prefix of the given length
    function automatic logic [127:0] embed(input logic [31:0] address, input logic [95:0] bits,
                                           input logic [2:0] code);
        logic [7:0] a;
        logic [7:0] b;
        logic [7:0] c;
        logic [7:0] d;
        {a, b, c, d} = address;
        case (code)
            3'd0:    embed = {bits[95:64], a, b, c, d, 8'h00, 56'd0};
            3'd1:    embed = {bits[95:56], a, b, c, 8'h00, d, 48'd0};
            3'd2:    embed = {bits[95:48], a, b, 8'h00, c, d, 40'd0};
            3'd3:    embed = {bits[95:40], a, 8'h00, b, c, d, 32'd0};
            3'd4:    embed = {bits[95:32], 8'h00, a, b, c, d, 24'd0};
            default: embed = {bits, a, b, c, d};
        endcase
    endfunction

    // IPv4 address read back from the positions that embed uses
    function automatic logic [31:0] extract(input logic [127:0] address, input logic [2:0] code);
        case (code)
            3'd0:    extract = address[95:64];
            3'd1:    extract = {address[87:64], address[55:48]};
            3'd2:    extract = {address[79:64], address[55:40]};
            3'd3:    extract = {address[71:64], address[55:32]};
            3'd4:    extract = address[55:24];
            default: extract = address[31:0];
        endcase
    endfunction

    function automatic logic [7:0] header_byte(input logic [511:0] template_bits, input int index);
        header_byte = template_bits[511-8*index -: 8];
    endfunction

    function automatic logic [15:0] header_half(input logic [511:0] template_bits, input int index);
        header_half = template_bits[511-8*index -: 16];
    endfunction

    logic         from_ipv6;
    logic [15:0]  payload_length;
    logic [15:0]  total_length;
    logic [15:0]  length_out;
    logic [7:0]   hops_out;
    logic         dont_fragment;
    logic [415:0] record;

    // header mapping, both families worked out before the select
    assign from_ipv6      = header_half(frame_template, 12) == 16'h86DD;
    assign payload_length = header_half(frame_template, 18);
    assign total_length   = header_half(frame_template, 16);
    assign length_out     = from_ipv6 ? payload_length + 16'd20 : total_length - 16'd20;
    assign hops_out       = from_ipv6 ? header_byte(frame_template, 21) - 8'd1 : header_byte(frame_template, 22) - 8'd1;

    // Total length above 1260 with 16-bit wrap, taken from the payload length before the add
    assign dont_fragment = payload_length > 16'd1240 && payload_length < 16'd65516;

    always_comb begin
        if (from_ipv6) begin
            record = {8'd4,
                      frame_template[395:388],
                      20'd0,
                      length_out,
                      header_byte(frame_template, 20),
                      hops_out,
                      16'd0,
                      dont_fragment,
                      1'b0,
                      13'd0,
                      96'd0,
                      extract(frame_template[335:208], prefix_code),
                      96'd0,
                      extract(frame_template[207:80], prefix_code),
                      frame_template[79:32],
                      13'd0};
        end else begin
            record = {8'd6,
                      header_byte(frame_template, 15),
                      20'd0,
                      length_out,
                      header_byte(frame_template, 23),
                      hops_out,
                      16'd0,
                      1'b0,
                      1'b0,
                      13'd0,
                      embed(frame_template[303:272], prefix, prefix_code),
                      embed(frame_template[271:240], prefix, prefix_code),
                      frame_template[239:192],
                      13'd0};
        end
    end

    // record stage
    logic         record_clk;
    logic         record_valid;
    logic [415:0] record_held;
    logic [7:0]   stream_held;
    logic [31:0]  sequence_held;
    logic [1:0]   spare_held;

    tct_clock_gate u_record_gate (
        .clk         (clk),
        .enable      (frame_valid),
        .test_enable (scan_en),
        .gated_clk   (record_clk)
    );

    always_ff @(posedge record_clk) begin
        record_held   <= record;
        stream_held   <= frame_stream;
        sequence_held <= frame_sequence;
        spare_held    <= frame_template[1:0];
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            record_valid <= 1'b0;
            insert_valid <= 1'b0;
        end else begin
            record_valid <= frame_valid;
            insert_valid <= record_valid;
        end
    end

    // digest and hashes
    logic [31:0]        digest;
    logic [WAYS*8-1:0]  hash;
    logic               entry_clk;

    tct_crc32 #(
        .WIDTH (416)
    ) u_digest (
        .crc_in  (32'hFFFF_FFFF),
        .data    (record_held),
        .crc_out (digest)
    );

    tct_hash #(
        .WAYS (WAYS)
    ) u_hash (
        .stream          (stream_held),
        .sequence_number (sequence_held),
        .hash            (hash)
    );

    tct_clock_gate u_entry_gate (
        .clk         (clk),
        .enable      (record_valid),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
        insert_hash  <= hash;
        insert_entry <= {stream_held, sequence_held, digest, age_time, 30'd0, spare_held};
    end

endmodule
