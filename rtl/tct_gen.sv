// The generator reads a stream's template and transmit state, queues the frame and sends it.
// An issued frame reads all five macros in G0, registers the template for the builder in G1, writes
// the transmit state back in G2, and sums the fixed part of its UDP checksum over G2 to G4 into an
// output-buffer slot. Slots leave in order once the table has answered their insert, and the tag
// carries tod_time from two cycles before the first beat is accepted. The unit also keeps the age
// counter that times the table's entries.
module tct_gen #(
    parameter int NSLOTS = 5
) (
    input  logic         clk,
    input  logic         reset,
    input  logic         scan_en,
    input  logic [39:0]  tod_time,
    input  logic [31:0]  signature,
    input  logic [4:0]   time_shift,
    output logic [23:0]  age_time,

    input  logic         issue_valid,
    input  logic [7:0]   issue_stream,
    output logic         slot_release,

    output logic         frame_valid,
    output logic [7:0]   frame_stream,
    output logic [31:0]  frame_sequence,
    output logic [511:0] frame_template,
    input  logic         insert_done,
    input  logic         insert_accepted,
    output logic         count_tx_frame,

    input  logic         tmpl_cmd_valid,
    input  logic         txs_cmd_valid,
    input  logic         unit_cmd_write,
    input  logic [7:0]   unit_cmd_stream,
    input  logic [511:0] unit_cmd_data,
    output logic         tmpl_cmd_done,
    output logic [511:0] tmpl_cmd_rdata,
    output logic         txs_cmd_done,
    output logic [63:0]  txs_cmd_rdata,

    output logic [255:0] tx_axis_tdata,
    output logic [31:0]  tx_axis_tkeep,
    output logic         tx_axis_tlast,
    output logic         tx_axis_tvalid,
    input  logic         tx_axis_tready
);

    localparam int SLOT_BITS = $clog2(NSLOTS);

    function automatic logic [SLOT_BITS-1:0] next_slot(input logic [SLOT_BITS-1:0] slot);
        next_slot = slot == SLOT_BITS'(NSLOTS - 1) ? '0 : slot + 1'b1;
    endfunction

    function automatic logic [15:0] header_half(input logic [511:0] template_bits, input int index);
        header_half = template_bits[511-8*index -: 16];
    endfunction

    // one's-complement sum of two words, both carry cases added at once
    function automatic logic [15:0] ones_add(input logic [15:0] left, input logic [15:0] right);
        logic [16:0] plain;
        logic [15:0] carried;
        plain    = {1'b0, left} + {1'b0, right};
        carried  = left + right + 16'd1;
        ones_add = plain[16] ? carried : plain[15:0];
    endfunction

    // plain sum of up to sixteen 16-bit words, folded later
    function automatic logic [19:0] word_total(input logic [255:0] words);
        word_total = '0;
        for (int index = 0; index < 16; index++)
            word_total = word_total + 20'(words[16*index +: 16]);
    endfunction

    // network byte order to AXI4-Stream lanes, first byte in lane 0
    function automatic logic [255:0] to_lanes(input logic [255:0] bytes);
        for (int lane = 0; lane < 32; lane++)
            to_lanes[8*lane +: 8] = bytes[255-8*lane -: 8];
    endfunction

    logic [511:0] template_data;
    logic [63:0]  state_data;
    logic         template_go;
    logic         state_go;
    logic         state_forward;

    logic                 fetch_valid;
    logic [7:0]           fetch_stream;
    logic [SLOT_BITS-1:0] fetch_slot;
    logic [SLOT_BITS-1:0] tail;

    logic                 writeback_valid;
    logic [7:0]           writeback_stream;
    logic [63:0]          writeback_data;
    logic                 writeback_kill;

    // template macros
    assign template_go = tmpl_cmd_valid & ~issue_valid & ~tmpl_cmd_done;

    for (genvar macro = 0; macro < 4; macro++) begin : g_template
        tct_sram_256x128 u_template (
            .clk   (clk),
            .ce    (issue_valid | template_go),
            .we    (template_go & unit_cmd_write),
            .addr  (issue_valid ? issue_stream : unit_cmd_stream),
            .wdata (unit_cmd_data[511-128*macro -: 128]),
            .rdata (template_data[511-128*macro -: 128])
        );
    end

    assign tmpl_cmd_rdata = template_data;

    // transmit state macro
    assign state_go       = txs_cmd_valid & ~issue_valid & ~writeback_valid & ~txs_cmd_done;
    assign writeback_kill = state_go & unit_cmd_write & fetch_valid & (fetch_stream == unit_cmd_stream);

    tct_sram_256x64 u_state (
        .clk   (clk),
        .ce    (issue_valid | writeback_valid | state_go),
        .we    (writeback_valid | (state_go & unit_cmd_write)),
        .addr  (issue_valid ? issue_stream : writeback_valid ? writeback_stream : unit_cmd_stream),
        .wdata (writeback_valid ? writeback_data : unit_cmd_data[63:0]),
        .rdata (state_data)
    );

    // A state read that meets a frame of its stream between read and write-back returns the
    // written-back value, which the macro only holds one cycle later.
    assign txs_cmd_rdata = state_forward ? writeback_data : state_data;

    always_ff @(posedge clk) begin
        if (reset) begin
            tmpl_cmd_done <= 1'b0;
            txs_cmd_done  <= 1'b0;
            state_forward <= 1'b0;
        end else begin
            tmpl_cmd_done <= template_go;
            txs_cmd_done  <= state_go;
            state_forward <= state_go & fetch_valid & (fetch_stream == unit_cmd_stream);
        end
    end

    // G0 to G1
    always_ff @(posedge clk) begin
        if (reset) begin
            fetch_valid <= 1'b0;
            tail        <= '0;
        end else begin
            fetch_valid <= issue_valid;
            if (issue_valid)
                tail <= next_slot(tail);
        end
    end

    always_ff @(posedge clk) begin
        fetch_stream <= issue_stream;
        fetch_slot   <= tail;
    end

    // G1 to G2
    logic                 frame_clk;
    logic [SLOT_BITS-1:0] frame_slot;
    logic                 frame_ipv6;

    tct_clock_gate u_frame_gate (
        .clk         (clk),
        .enable      (fetch_valid),
        .test_enable (scan_en),
        .gated_clk   (frame_clk)
    );

    always_ff @(posedge frame_clk) begin
        frame_template   <= template_data;
        frame_ipv6       <= header_half(template_data, 12) == 16'h86DD;
        frame_stream     <= fetch_stream;
        frame_sequence   <= state_data[63:32];
        frame_slot       <= fetch_slot;
        writeback_stream <= fetch_stream;
        writeback_data   <= {state_data[63:32] + 32'd1, state_data[31:0] + 32'd1};
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            frame_valid     <= 1'b0;
            writeback_valid <= 1'b0;
        end else begin
            frame_valid     <= fetch_valid;
            writeback_valid <= fetch_valid & ~writeback_kill;
        end
    end

    // G2, checksum words in three groups
    // Both families are summed and the family picks among the sums, so that the select
    // drives 40 bits instead of the 300 template bits in front of the adders.
    logic [207:0] ipv6_words;
    logic [79:0]  ipv4_words;
    logic [79:0]  common_words;
    logic [19:0]  ipv6_source_sum;
    logic [19:0]  ipv6_rest_sum;
    logic [19:0]  ipv4_address_sum;
    logic [19:0]  ipv4_rest_sum;
    logic [19:0]  group_sum [3];

    assign ipv6_words = {header_half(frame_template, 58), 8'd0, frame_template[351:344], frame_template[79:32],
                         frame_template[207:80]};
    assign ipv4_words = {header_half(frame_template, 38), 8'd0, frame_template[327:320], frame_template[239:192]};
    assign common_words = {signature, frame_stream, frame_sequence, 8'd0};

    assign ipv6_source_sum  = word_total(256'(frame_template[335:208]));
    assign ipv6_rest_sum    = word_total(256'(ipv6_words));
    assign ipv4_address_sum = word_total(256'(frame_template[303:240]));
    assign ipv4_rest_sum    = word_total(256'(ipv4_words));

    assign group_sum[0] = frame_ipv6 ? ipv6_source_sum : ipv4_address_sum;
    assign group_sum[1] = frame_ipv6 ? ipv6_rest_sum : ipv4_rest_sum;
    assign group_sum[2] = word_total(256'(common_words));

    logic                 sum_clk;
    logic                 sum_valid;
    logic [SLOT_BITS-1:0] sum_slot;
    logic [19:0]          group_held [3];
    logic [31:0]          signature_held;

    tct_clock_gate u_sum_gate (
        .clk         (clk),
        .enable      (frame_valid),
        .test_enable (scan_en),
        .gated_clk   (sum_clk)
    );

    // The tag takes the signature from this register, so that a SIGNATURE write between
    // G2 and the slot write cannot leave the tag and the checksum with different values.
    always_ff @(posedge sum_clk) begin
        group_held     <= group_sum;
        signature_held <= signature;
        sum_slot       <= frame_slot;
    end

    always_ff @(posedge clk) begin
        if (reset)
            sum_valid <= 1'b0;
        else
            sum_valid <= frame_valid;
    end

    // G3, groups added, still unfolded
    logic                 total_clk;
    logic                 total_valid;
    logic [SLOT_BITS-1:0] total_slot;
    logic [20:0]          total_held;

    tct_clock_gate u_total_gate (
        .clk         (clk),
        .enable      (sum_valid),
        .test_enable (scan_en),
        .gated_clk   (total_clk)
    );

    always_ff @(posedge total_clk) begin
        total_held <= 21'(group_held[0]) + 21'(group_held[1]) + 21'(group_held[2]);
        total_slot <= sum_slot;
    end

    always_ff @(posedge clk) begin
        if (reset)
            total_valid <= 1'b0;
        else
            total_valid <= sum_valid;
    end

    // G4, fold and slot write
    logic [16:0] folded;
    logic [15:0] partial_sum;

    assign folded      = {1'b0, total_held[15:0]} + {12'd0, total_held[20:16]};
    assign partial_sum = folded[15:0] + {15'd0, folded[16]};

    logic [495:0] slot_header  [NSLOTS];
    logic [71:0]  slot_tag     [NSLOTS];
    logic [13:0]  slot_last    [NSLOTS];
    logic [15:0]  slot_partial [NSLOTS];
    logic         slot_ipv6    [NSLOTS];

    for (genvar slot = 0; slot < NSLOTS; slot++) begin : g_slot
        logic         slot_clk;
        logic [495:0] header;
        logic [71:0]  tag;
        logic [13:0]  last;
        logic [15:0]  partial;
        logic         ipv6;

        tct_clock_gate u_slot_gate (
            .clk         (clk),
            .enable      (total_valid & (total_slot == slot)),
            .test_enable (scan_en),
            .gated_clk   (slot_clk)
        );

        always_ff @(posedge slot_clk) begin
            header  <= frame_template[511:16];
            tag     <= {signature_held, frame_stream, frame_sequence};
            last    <= frame_template[15:2] - 14'd1;
            partial <= partial_sum;
            ipv6    <= frame_ipv6;
        end

        assign slot_header[slot]  = header;
        assign slot_tag[slot]     = tag;
        assign slot_last[slot]    = last;
        assign slot_partial[slot] = partial;
        assign slot_ipv6[slot]    = ipv6;
    end

    // insert results, in frame order
    logic [SLOT_BITS-1:0] result_slot;
    logic [SLOT_BITS-1:0] head;
    logic [NSLOTS-1:0]    slot_answered;
    logic [NSLOTS-1:0]    slot_accepted;
    logic                 head_answered;
    logic                 head_accepted;
    logic                 head_start;
    logic                 head_drop;

    logic                 head_stage;
    logic [SLOT_BITS-1:0] current;
    logic                 current_ipv6;
    logic [13:0]          current_last;
    logic [8:0]           beat_count;
    logic [2:0]           beat_select;
    logic                 beat_last;
    logic                 out_more;
    logic                 out_valid;
    logic                 out_first;
    logic                 out_accept;
    logic                 out_last_accept;
    logic                 load_ready;
    logic                 load_beat;
    logic                 load_last;

    assign out_accept      = out_valid & tx_axis_tready;
    assign out_last_accept = out_accept & tx_axis_tlast;
    assign load_ready      = ~out_valid | tx_axis_tready;
    assign load_beat       = (head_stage | out_more) & load_ready;
    assign load_last       = out_more & load_ready & beat_last;

    // The head's own answer can arrive in this very cycle, since the answers come in slot order
    // and every slot before the head has been answered.
    assign head_answered = slot_answered[head] | insert_done;
    assign head_accepted = slot_answered[head] ? slot_accepted[head] : insert_accepted;

    // The next head starts in the cycle the current frame's last beat is loaded, two cycles before
    // its first beat can follow that beat on the wire. A refused head is dropped at once, also
    // while older frames are still going out.
    assign head_start = head_answered & head_accepted & ~head_stage & (~out_more | load_last);
    assign head_drop  = head_answered & ~head_accepted;

    always_ff @(posedge clk) begin
        if (reset) begin
            result_slot   <= '0;
            head          <= '0;
            slot_answered <= '0;
            slot_accepted <= '0;
        end else begin
            if (insert_done)
                result_slot <= next_slot(result_slot);
            if (head_start || head_drop)
                head <= next_slot(head);
            for (int slot = 0; slot < NSLOTS; slot++) begin
                if ((head_start || head_drop) && head == SLOT_BITS'(slot)) begin
                    slot_answered[slot] <= 1'b0;
                end else if (insert_done && result_slot == SLOT_BITS'(slot)) begin
                    slot_answered[slot] <= 1'b1;
                    slot_accepted[slot] <= insert_accepted;
                end
            end
        end
    end

    // head of the buffer
    // The clock gates from here to the output open on registered conditions that cover the
    // load, and the exact load, which depends on tx_axis_tready, selects each flop's own input.
    // A gate's clock arrives well ahead of its registers' clock, so tready into its enable
    // missed setup at the slow corner.
    logic head_possible;
    logic head_clk;

    assign head_possible = head_answered & head_accepted & ~head_stage & (~out_more | beat_last);

    tct_clock_gate u_head_gate (
        .clk         (clk),
        .enable      (head_possible),
        .test_enable (scan_en),
        .gated_clk   (head_clk)
    );

    // The slot fields are taken through a one-hot select, and the flags that steer the beats
    // are copied here, so that no binary slot decode sits in front of the output registers.
    always_ff @(posedge head_clk) begin
        if (head_start) begin
            current      <= head;
            current_ipv6 <= slot_ipv6[head];
            current_last <= slot_last[head];
        end
    end

    // slot select, one copy per field slice
    // A single select register fanned out to 584 mux inputs through six buffer levels and missed
    // setup at the slow corner, so each 64-bit slice of the header, the tag and the partial sum
    // gets its own copy. The keep stops synthesis from merging the equal registers again.
    localparam int HEADER_SLICES = 8;

    logic [495:0] current_header;
    logic [71:0]  current_tag;
    logic [15:0]  current_partial;

    for (genvar slice = 0; slice < HEADER_SLICES + 2; slice++) begin : g_select
        logic [NSLOTS-1:0] current_select;

        (* keep *)
        always_ff @(posedge head_clk) begin
            if (head_start)
                current_select <= NSLOTS'(1) << head;
        end
    end

    for (genvar slice = 0; slice < HEADER_SLICES; slice++) begin : g_header
        localparam int LOW   = 64 * slice;
        localparam int WIDTH = slice == HEADER_SLICES - 1 ? 496 - LOW : 64;

        always_comb begin
            current_header[LOW +: WIDTH] = '0;
            for (int slot = 0; slot < NSLOTS; slot++)
                current_header[LOW +: WIDTH] = current_header[LOW +: WIDTH]
                                             | ({WIDTH{g_select[slice].current_select[slot]}} & slot_header[slot][LOW +: WIDTH]);
        end
    end

    always_comb begin
        current_tag     = '0;
        current_partial = '0;
        for (int slot = 0; slot < NSLOTS; slot++) begin
            current_tag     = current_tag | ({72{g_select[HEADER_SLICES].current_select[slot]}} & slot_tag[slot]);
            current_partial = current_partial | ({16{g_select[HEADER_SLICES + 1].current_select[slot]}} & slot_partial[slot]);
        end
    end

    // timestamp
    // The cycle in which the first beat is accepted is only known when it comes. Until then we
    // sample tod_time and work out its CRC and checksum share every cycle, and the beats take the
    // sample from two cycles back with its results. These freeze at the acceptance, because the
    // beats after the first still carry them.
    logic        first_waiting;
    logic        first_held;
    logic        stamp_open;
    logic        stamp_possible;
    logic        sample_clk;
    logic        stamp_clk;
    logic [39:0] time_sample;
    logic [39:0] timestamp;

    assign first_held     = out_valid & out_first;
    assign first_waiting  = first_held & ~tx_axis_tready;
    assign stamp_open     = head_stage | first_waiting;
    assign stamp_possible = head_stage | first_held;

    tct_clock_gate u_sample_gate (
        .clk         (clk),
        .enable      (head_possible | stamp_possible),
        .test_enable (scan_en),
        .gated_clk   (sample_clk)
    );

    always_ff @(posedge sample_clk) begin
        if (head_start || stamp_open)
            time_sample <= tod_time;
    end

    logic [15:0] tag_crc;
    logic [15:0] time_sum;
    logic [15:0] time_high;
    logic [15:0] time_low;
    logic [15:0] tag_crc_held;
    logic [15:0] time_sum_held;

    tct_crc16 #(
        .WIDTH (112)
    ) u_tag_crc (
        .crc_in  (16'hFFFF),
        .data    ({current_tag, time_sample}),
        .crc_out (tag_crc)
    );

    assign time_high = ones_add(current_partial, {8'd0, time_sample[39:32]});
    assign time_low  = ones_add(time_sample[31:16], time_sample[15:0]);
    assign time_sum  = ones_add(time_high, time_low);

    tct_clock_gate u_stamp_gate (
        .clk         (clk),
        .enable      (stamp_possible),
        .test_enable (scan_en),
        .gated_clk   (stamp_clk)
    );

    always_ff @(posedge stamp_clk) begin
        if (stamp_open) begin
            timestamp     <= time_sample;
            tag_crc_held  <= tag_crc;
            time_sum_held <= time_sum;
        end
    end

    // UDP checksum, with a zero result sent as all ones
    // We add the complements, which gives the complement of the sum without a compare after the
    // adder. The sum of complements is zero only when both words are all ones, and that case is
    // forced to all ones; any other all-ones sum already comes out as all ones.
    logic        both_ones;
    logic [15:0] checksum;

    assign both_ones = time_sum_held == 16'hFFFF && tag_crc_held == 16'hFFFF;
    assign checksum  = ones_add(~time_sum_held, ~tag_crc_held) | {16{both_ones}};

    // frame image, first 96 bytes
    logic [767:0] image;
    logic [255:0] beat_bytes;

    assign image = current_ipv6
                 ? {current_header[495:16], checksum, current_tag, timestamp, tag_crc_held, 144'd0}
                 : {current_header[495:176], checksum, current_tag, timestamp, tag_crc_held, 304'd0};

    // beats past the third are zero fill
    assign beat_bytes = ({256{beat_select[0]}} & image[767:512])
                      | ({256{beat_select[1]}} & image[511:256])
                      | ({256{beat_select[2]}} & image[255:0]);

    // output
    always_ff @(posedge clk) begin
        if (reset) begin
            head_stage  <= 1'b0;
            out_more    <= 1'b0;
            out_valid   <= 1'b0;
            beat_count  <= '0;
            beat_select <= '0;
            beat_last   <= 1'b0;
            tx_axis_tlast <= 1'b0;
            tx_axis_tkeep <= '1;
        end else begin
            if (head_start)
                head_stage <= 1'b1;
            else if (load_ready)
                head_stage <= 1'b0;
            if (head_start)
                beat_count <= '0;
            else if (load_beat)
                beat_count <= beat_count + 9'd1;
            if (head_start)
                beat_select <= 3'b001;
            else if (load_beat)
                beat_select <= {beat_select[1:0], 1'b0};
            if (head_start)
                beat_last <= slot_last[head][13:5] == 9'd0;
            else if (load_beat)
                beat_last <= beat_count + 9'd1 == current_last[13:5];
            if (load_beat)
                out_more <= ~beat_last;
            if (load_beat)
                tx_axis_tlast <= beat_last;
            if (load_beat)
                tx_axis_tkeep <= beat_last ? ~(32'hFFFF_FFFE << current_last[4:0]) : '1;
            if (load_beat)
                out_valid <= 1'b1;
            else if (tx_axis_tready)
                out_valid <= 1'b0;
        end
    end

    // The gate opens whenever a beat is due, so load_ready alone completes load_beat here.
    logic out_clk;

    tct_clock_gate u_out_gate (
        .clk         (clk),
        .enable      (head_stage | out_more),
        .test_enable (scan_en),
        .gated_clk   (out_clk)
    );

    always_ff @(posedge out_clk) begin
        if (load_ready) begin
            tx_axis_tdata <= to_lanes(beat_bytes);
            out_first     <= head_stage;
        end
    end

    // slot release, oldest first
    logic [SLOT_BITS-1:0] sending;
    logic [SLOT_BITS-1:0] release_slot;
    logic [NSLOTS-1:0]    slot_spent;
    logic                 release_now;

    always_ff @(posedge clk) begin
        if (head_stage && load_ready)
            sending <= current;
    end

    // The scheduler refills slots in ring order, so a slot dropped while an older frame is still
    // going out keeps its credit until every older slot has been released.
    assign release_now = slot_spent[release_slot]
                       | (head_drop & (head == release_slot))
                       | (out_last_accept & (sending == release_slot));

    always_ff @(posedge clk) begin
        if (reset) begin
            release_slot   <= '0;
            slot_spent     <= '0;
            slot_release   <= 1'b0;
            count_tx_frame <= 1'b0;
        end else begin
            if (release_now)
                release_slot <= next_slot(release_slot);
            for (int slot = 0; slot < NSLOTS; slot++) begin
                if (release_now && release_slot == SLOT_BITS'(slot))
                    slot_spent[slot] <= 1'b0;
                else if ((head_drop && head == SLOT_BITS'(slot)) || (out_last_accept && sending == SLOT_BITS'(slot)))
                    slot_spent[slot] <= 1'b1;
            end
            slot_release   <= release_now;
            count_tx_frame <= out_accept & out_first;
        end
    end

    // age counter
    // It stops in the cycle after each cycle where tvalid waits for tready, so that a stalled
    // port does not age the table's entries. The stall is registered first, because tready
    // straight into the carry missed setup at the slow corner. Each byte steps when the bytes
    // below it are all ones, and a flop per byte keeps that flag, to avoid one 40-bit carry chain.
    logic        port_stalled;
    logic [39:0] age_counter;
    logic [3:0]  age_byte_ones;
    logic [4:0]  age_byte_step;

    always_ff @(posedge clk) begin
        if (reset)
            port_stalled <= 1'b0;
        else
            port_stalled <= out_valid & ~tx_axis_tready;
    end

    assign age_byte_step[0] = ~port_stalled;

    for (genvar part = 0; part < 5; part++) begin : g_age_byte
        if (part > 0) begin : g_carry
            assign age_byte_step[part] = age_byte_step[part-1] & age_byte_ones[part-1];
        end

        always_ff @(posedge clk) begin
            if (reset)
                age_counter[8*part +: 8] <= '0;
            else if (age_byte_step[part])
                age_counter[8*part +: 8] <= age_counter[8*part +: 8] + 8'd1;
        end

        if (part < 4) begin : g_ones
            always_ff @(posedge clk) begin
                if (reset)
                    age_byte_ones[part] <= 1'b0;
                else if (age_byte_step[part])
                    age_byte_ones[part] <= age_counter[8*part +: 8] == 8'hFE;
            end
        end
    end

    // shifted for the table and the builder
    always_ff @(posedge clk) begin
        age_time <= 24'(age_counter >> time_shift);
    end

    // We mask the valid flop with reset, because the flop only clears at the next edge and the
    // port must be low from the first cycle of a core reset.
    assign tx_axis_tvalid = out_valid & ~reset;

    // stream rules
    beat_held: assert property (@(posedge clk) disable iff (reset)
        tx_axis_tvalid && !tx_axis_tready |=> tx_axis_tvalid && $stable(tx_axis_tdata) && $stable(tx_axis_tlast));

    beats_back_to_back: assert property (@(posedge clk) disable iff (reset)
        tx_axis_tvalid && tx_axis_tready && !tx_axis_tlast |=> tx_axis_tvalid);

    answer_expected: assert property (@(posedge clk) disable iff (reset)
        insert_done |-> result_slot != tail || !slot_answered[result_slot]);

    head_after_last_load: assert property (@(posedge clk) disable iff (reset)
        head_start |=> head_stage && !out_more);

    stamp_two_before_accept: assert property (@(posedge clk) disable iff (reset)
        out_accept && out_first |-> timestamp == $past(tod_time, 2));

endmodule
