// The expectation table holds WAYS ways of 256 entries in SRAM with a valid flop per slot.
// A lookup or an aging check reads every way in one cycle, compares in the next and clears
// in the one after, while an insert takes the lowest free way among its slots.
// We read the valid flops a cycle ahead of every decision and forward the clears made in
// between, so the insert and clear cycles only pick a way and decode its slot. The read data
// are compared in narrow slices whose flags the decision cycle combines.
module tct_table #(
    parameter int WAYS = 4
) (
    input  logic              clk,
    input  logic              reset,
    input  logic              scan_en,
    input  logic [23:0]       age_time,
    input  logic [23:0]       aging_timeout,
    input  logic              aging_enable,
    input  logic              insert_valid,
    input  logic [WAYS*8-1:0] insert_hash,
    input  logic [127:0]      insert_entry,
    output logic              insert_done,
    output logic              insert_accepted,
    input  logic              lookup_valid,
    input  logic [WAYS*8-1:0] lookup_hash,
    input  logic [7:0]        lookup_stream,
    input  logic [31:0]       lookup_sequence,
    input  logic [31:0]       lookup_digest,
    output logic              result_valid,
    output logic              result_hit,
    output logic              result_match,
    input  logic              lost_room,
    output logic [WAYS-1:0]   lost_valid,
    output logic [WAYS*8-1:0] lost_stream
);

    // insert holding
    logic              insert_clk;
    logic              insert_pending;
    logic [WAYS*8-1:0] insert_slot;
    logic [127:0]      insert_data;
    logic [WAYS-1:0]   insert_free;
    logic [WAYS-1:0]   arrival_free;
    logic [WAYS-1:0]   freed_for_insert;
    logic              insert_serve;
    logic [WAYS-1:0]   insert_way;

    // read cycle
    logic              aging_busy;
    logic              aging_start;
    logic [7:0]        aging_pointer;
    logic [WAYS*8-1:0] read_slot;
    logic [8:0]        limit_byte [3];
    logic [8:0]        limit_byte_borrowed [1:2];

    // compare cycle
    logic              compare_clk;
    logic              compare_lookup;
    logic              compare_aging;
    logic [WAYS*8-1:0] compare_slot;
    logic [7:0]        compare_stream;
    logic [31:0]       compare_sequence;
    logic [23:0]       compare_now;
    logic [8:0]        compare_limit_byte [3];
    logic [8:0]        compare_limit_borrowed [1:2];
    logic [3:1]        limit_borrow;
    logic [23:0]       compare_limit;
    logic              compare_wraps;
    logic [WAYS*8-1:0] entry_stream;

    // decision cycle
    logic              decide_clk;
    logic              lost_clk;
    logic              decide_lookup;
    logic              decide_aging;
    logic [WAYS*8-1:0] decide_slot;
    logic [WAYS-1:0]   candidate;
    logic [WAYS-1:0]   aged_way;
    logic [WAYS-1:0]   digest_equal;
    logic [WAYS-1:0]   full_match;
    logic [WAYS-1:0]   hit_way;
    logic [WAYS-1:0]   decision_clear;

    // insert request
    tct_clock_gate u_insert_gate (
        .clk         (clk),
        .enable      (insert_valid),
        .test_enable (scan_en),
        .gated_clk   (insert_clk)
    );

    always_ff @(posedge insert_clk) begin
        insert_slot <= insert_hash;
        insert_data <= insert_entry;
    end

    // A held insert loses its turn only to a lookup, and lookups come at least
    // three cycles apart, so it is served on the next cycle at the latest.
    assign insert_serve = insert_pending & ~lookup_valid;
    assign insert_way   = insert_free & -insert_free;

    always_ff @(posedge clk) begin
        if (reset) begin
            insert_pending  <= 1'b0;
            insert_done     <= 1'b0;
            insert_accepted <= 1'b0;
        end else begin
            if (insert_valid)
                insert_pending <= 1'b1;
            else if (insert_serve)
                insert_pending <= 1'b0;
            insert_done     <= insert_serve;
            insert_accepted <= insert_serve & (|insert_free);
        end
    end

    // Only the held insert can set one of its own slots, so while it waits the
    // free flags can only gain the slots that decisions clear.
    always_ff @(posedge clk) begin
        if (insert_valid)
            insert_free <= arrival_free;
        else
            insert_free <= insert_free | freed_for_insert;
    end

    // aging scan
    assign aging_busy  = compare_aging | decide_aging | (|lost_valid);
    assign aging_start = aging_enable & lost_room & ~lookup_valid & ~insert_pending & ~aging_busy;

    always_ff @(posedge clk) begin
        if (reset)
            aging_pointer <= 8'd0;
        else if (aging_start)
            aging_pointer <= aging_pointer + 8'd1;
    end

    // age_time comes from a register in the generator, one cycle behind the age counter.
    // The lower bound of the fresh window is age_time - aging_timeout. Each
    // byte is subtracted with and without a borrow in, and the borrows select
    // the bytes after the register, because synthesis turns a 24-bit
    // difference into a ripple chain that does not fit here.
    for (genvar part = 0; part < 3; part++) begin : g_limit
        assign limit_byte[part] = {1'b0, age_time[8*part +: 8]} - {1'b0, aging_timeout[8*part +: 8]};
    end

    for (genvar part = 1; part < 3; part++) begin : g_limit_borrowed
        assign limit_byte_borrowed[part] = {1'b0, age_time[8*part +: 8]} + {1'b1, ~aging_timeout[8*part +: 8]};
    end

    // read cycle
    assign read_slot = lookup_valid ? lookup_hash : {WAYS{aging_pointer}};

    tct_clock_gate u_compare_gate (
        .clk         (clk),
        .enable      (lookup_valid | aging_start),
        .test_enable (scan_en),
        .gated_clk   (compare_clk)
    );

    always_ff @(posedge compare_clk) begin
        compare_slot           <= read_slot;
        compare_stream         <= lookup_stream;
        compare_sequence       <= lookup_sequence;
        compare_now            <= age_time;
        compare_limit_byte     <= limit_byte;
        compare_limit_borrowed <= limit_byte_borrowed;
    end

    // The window wraps when the whole difference borrows.
    assign limit_borrow[1] = compare_limit_byte[0][8];
    assign limit_borrow[2] = limit_borrow[1] ? compare_limit_borrowed[1][8] : compare_limit_byte[1][8];
    assign limit_borrow[3] = limit_borrow[2] ? compare_limit_borrowed[2][8] : compare_limit_byte[2][8];

    assign compare_limit[7:0]   = compare_limit_byte[0][7:0];
    assign compare_limit[15:8]  = limit_borrow[1] ? compare_limit_borrowed[1][7:0] : compare_limit_byte[1][7:0];
    assign compare_limit[23:16] = limit_borrow[2] ? compare_limit_borrowed[2][7:0] : compare_limit_byte[2][7:0];
    assign compare_wraps        = limit_borrow[3];

    always_ff @(posedge clk) begin
        if (reset) begin
            compare_lookup <= 1'b0;
            compare_aging  <= 1'b0;
        end else begin
            compare_lookup <= lookup_valid;
            compare_aging  <= aging_start;
        end
    end

    // ways
    for (genvar way = 0; way < WAYS; way++) begin : g_way
        logic [255:0] valid;
        logic         macro_enable;
        logic         macro_write;
        logic [7:0]   macro_address;
        logic [127:0] read_entry;
        logic [7:0]   held_slot;
        logic [7:0]   arrival_slot;
        logic [7:0]   check_slot;
        logic [7:0]   clear_slot;
        logic [23:0]  insert_time;
        logic [1:0]   key_equal;
        logic [1:0]   digest_part_equal;
        logic [2:0]   time_above_now;
        logic [2:1]   time_at_now;
        logic [2:0]   time_below_limit;
        logic [2:1]   time_at_limit;
        logic         still_valid;
        logic         lookup_present;
        logic         outside_present;
        logic         inside_present;
        logic [1:0]   decide_key_equal;
        logic [1:0]   decide_digest_equal;
        logic [2:0]   decide_above_now;
        logic [2:1]   decide_at_now;
        logic [2:0]   decide_below_limit;
        logic [2:1]   decide_at_limit;
        logic         after_now;
        logic         before_limit;
        logic         expired;
        logic [15:0]  set_high;
        logic [15:0]  set_low;
        logic [15:0]  clear_high;
        logic [15:0]  clear_low;
        logic [255:0] set_mask;
        logic [255:0] clear_mask;

        assign held_slot    = insert_slot[8*way +: 8];
        assign arrival_slot = insert_hash[8*way +: 8];
        assign check_slot   = compare_slot[8*way +: 8];
        assign clear_slot   = decide_slot[8*way +: 8];

        // macro pair
        assign macro_write   = insert_serve & insert_way[way];
        assign macro_enable  = lookup_valid | aging_start | macro_write;
        assign macro_address = insert_serve ? held_slot : read_slot[8*way +: 8];

        tct_sram_256x64 u_high (
            .clk   (clk),
            .ce    (macro_enable),
            .we    (macro_write),
            .addr  (macro_address),
            .wdata (insert_data[127:64]),
            .rdata (read_entry[127:64])
        );

        tct_sram_256x64 u_low (
            .clk   (clk),
            .ce    (macro_enable),
            .we    (macro_write),
            .addr  (macro_address),
            .wdata (insert_data[63:0]),
            .rdata (read_entry[63:0])
        );

        // free slots for the insert
        assign arrival_free[way]     = ~valid[arrival_slot] | (decision_clear[way] & (clear_slot == arrival_slot));
        assign freed_for_insert[way] = decision_clear[way] & (clear_slot == held_slot);

        // The macro read data arrive late in the cycle, so they only meet
        // compares of 20 bits or less here. The flags are registered and
        // combined in the decision cycle.
        assign key_equal[1]         = read_entry[127:108] == {compare_stream, compare_sequence[31:20]};
        assign key_equal[0]         = read_entry[107:88] == compare_sequence[19:0];
        assign digest_part_equal[1] = read_entry[87:72] == lookup_digest[31:16];
        assign digest_part_equal[0] = read_entry[71:56] == lookup_digest[15:0];

        // time compares by byte
        assign insert_time = read_entry[55:32];

        for (genvar part = 0; part < 3; part++) begin : g_time_byte
            assign time_above_now[part]   = insert_time[8*part +: 8] > compare_now[8*part +: 8];
            assign time_below_limit[part] = insert_time[8*part +: 8] < compare_limit[8*part +: 8];
        end

        for (genvar part = 1; part < 3; part++) begin : g_time_equal
            assign time_at_now[part]   = insert_time[8*part +: 8] == compare_now[8*part +: 8];
            assign time_at_limit[part] = insert_time[8*part +: 8] == compare_limit[8*part +: 8];
        end

        // An insert served in this cycle found its slot clear, so reading the
        // flop here also drops the ways written after the macro read.
        assign still_valid = valid[check_slot] & ~(decision_clear[way] & (clear_slot == check_slot));

        // The presence flags also carry the operation and the window shape,
        // so that the decision only adds the compare slices.
        always_ff @(posedge clk) begin
            if (reset) begin
                lookup_present  <= 1'b0;
                outside_present <= 1'b0;
                inside_present  <= 1'b0;
            end else begin
                lookup_present  <= still_valid & compare_lookup;
                outside_present <= still_valid & compare_aging & ~compare_wraps;
                inside_present  <= still_valid & compare_aging & compare_wraps;
            end
        end

        always_ff @(posedge decide_clk) begin
            decide_key_equal    <= key_equal;
            decide_digest_equal <= digest_part_equal;
            decide_above_now    <= time_above_now;
            decide_at_now       <= time_at_now;
            decide_below_limit  <= time_below_limit;
            decide_at_limit     <= time_at_limit;
        end

        assign entry_stream[8*way +: 8] = read_entry[127:120];

        // An entry is fresh while its time lies in the circular window from
        // compare_limit up to compare_now, which wraps when the limit is above now.
        assign after_now    = decide_above_now[2] | decide_at_now[2] & (decide_above_now[1] | decide_at_now[1] & decide_above_now[0]);
        assign before_limit = decide_below_limit[2] | decide_at_limit[2] & (decide_below_limit[1] | decide_at_limit[1] & decide_below_limit[0]);
        assign expired      = outside_present & (after_now | before_limit) | inside_present & after_now & before_limit;

        assign candidate[way]    = lookup_present & (&decide_key_equal);
        assign digest_equal[way] = &decide_digest_equal;
        assign aged_way[way]     = expired;

        // slot decoders
        for (genvar index = 0; index < 16; index++) begin : g_nibble
            assign set_high[index]   = macro_write & (held_slot[7:4] == 4'(index));
            assign set_low[index]    = held_slot[3:0] == 4'(index);
            assign clear_high[index] = reset | (decision_clear[way] & (clear_slot[7:4] == 4'(index)));
            assign clear_low[index]  = reset | (clear_slot[3:0] == 4'(index));
        end

        for (genvar slot = 0; slot < 256; slot++) begin : g_slot
            assign set_mask[slot]   = set_high[slot / 16] & set_low[slot % 16];
            assign clear_mask[slot] = clear_high[slot / 16] & clear_low[slot % 16];
        end

        // Reset drives every clear line through the decoders, which saves a
        // gate at each valid flop. A clear wins over a set, and the two never
        // meet on one slot otherwise.
        always_ff @(posedge clk) begin
            valid <= (valid | set_mask) & ~clear_mask;
        end

        insert_takes_free_slot: assert property (@(posedge clk) disable iff (reset)
            !macro_write || !valid[held_slot]);

        clear_hits_valid_slot: assert property (@(posedge clk) disable iff (reset)
            !decision_clear[way] || valid[clear_slot]);
    end

    // decision registers
    tct_clock_gate u_decide_gate (
        .clk         (clk),
        .enable      (compare_lookup | compare_aging),
        .test_enable (scan_en),
        .gated_clk   (decide_clk)
    );

    always_ff @(posedge decide_clk) begin
        decide_slot <= compare_slot;
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            decide_lookup <= 1'b0;
            decide_aging  <= 1'b0;
        end else begin
            decide_lookup <= compare_lookup;
            decide_aging  <= compare_aging;
        end
    end

    // The next aging check starts after lost_valid has been seen, so this
    // register holds the streams until then.
    tct_clock_gate u_lost_gate (
        .clk         (clk),
        .enable      (compare_aging),
        .test_enable (scan_en),
        .gated_clk   (lost_clk)
    );

    always_ff @(posedge lost_clk) begin
        lost_stream <= entry_stream;
    end

    // decision
    // The lowest way whose key and digest match is cleared, or else the lowest way with the
    // key. Each way's pick is written out flat, because a select between the two sets ahead
    // of a priority pick puts more levels in front of the valid clears.
    assign full_match = candidate & digest_equal;

    for (genvar way = 0; way < WAYS; way++) begin : g_pick
        localparam logic [WAYS-1:0] BELOW = (WAYS'(1) << way) - WAYS'(1);
        localparam logic [WAYS-1:0] ABOVE = ~BELOW & ~(WAYS'(1) << way);

        logic full_below;
        logic key_below;
        logic full_above;

        assign full_below   = |(full_match & BELOW);
        assign key_below    = |(candidate & BELOW);
        assign full_above   = |(full_match & ABOVE);
        assign hit_way[way] = full_match[way] & ~full_below | candidate[way] & ~key_below & ~full_above;
    end

    assign decision_clear = hit_way | aged_way;

    always_ff @(posedge clk) begin
        if (reset) begin
            result_valid <= 1'b0;
            result_hit   <= 1'b0;
            result_match <= 1'b0;
            lost_valid   <= '0;
        end else begin
            result_valid <= decide_lookup;
            result_hit   <= |candidate;
            result_match <= |full_match;
            lost_valid   <= aged_way;
        end
    end

    // Implications are written as plain expressions so that Icarus can read the file.
    lookup_spacing: assert property (@(posedge clk) disable iff (reset)
        !lookup_valid || !$past(lookup_valid) && !$past(lookup_valid, 2));

    insert_spacing: assert property (@(posedge clk) disable iff (reset)
        !insert_valid || !$past(insert_valid) && !$past(insert_valid, 2));

    insert_wait: assert property (@(posedge clk) disable iff (reset)
        $past(reset) || !$past(insert_pending && !insert_serve) || insert_serve);

    lookup_pick: assert property (@(posedge clk) disable iff (reset)
        (hit_way & (hit_way - 1'b1)) == '0 && (|hit_way) == (|candidate)
        && (!(|full_match) || (hit_way & full_match) != '0));

    // A reset in the last three cycles may have cut a lookup short.
    result_latency: assert property (@(posedge clk) disable iff (reset)
        $past(reset) || $past(reset, 2) || $past(reset, 3) || result_valid == $past(lookup_valid, 3));

endmodule
