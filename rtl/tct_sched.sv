// Core side of the command handshake, the core settings and the frame scheduler.
// A command is taken when cmd_req differs from the flop that saw the last one. Settings and stream
// enables are done at once. A unit command takes its own copy of the write flag, stream and data as
// it starts and is held on its valid until the unit's done, and cmd_ack then toggles with the
// snapshot and error already stable. The scheduler keeps a round-robin pick one search ahead, in
// two stages, and issues it when pacing, credits and the run bit allow.
module tct_sched #(
    // Credits stand for the generator's output-buffer slots, so this must equal its NSLOTS.
    parameter int NSLOTS = 5
) (
    input  logic         clk,
    input  logic         reset,
    input  logic         ctl_reset,
    input  logic         scan_en,

    input  logic         cmd_req,
    input  logic [3:0]   cmd_opcode,
    input  logic [7:0]   cmd_index,
    input  logic [511:0] cmd_stage,
    output logic         cmd_ack,
    output logic         cmd_error,
    output logic [511:0] cmd_snapshot,

    output logic         tmpl_cmd_valid,
    output logic         txs_cmd_valid,
    output logic         rxs_cmd_valid,
    output logic         unit_cmd_write,
    output logic [7:0]   unit_cmd_stream,
    output logic [511:0] unit_cmd_data,
    input  logic         tmpl_cmd_done,
    input  logic [511:0] tmpl_cmd_rdata,
    input  logic         txs_cmd_done,
    input  logic [63:0]  txs_cmd_rdata,
    input  logic         rxs_cmd_done,
    input  logic [383:0] rxs_cmd_rdata,

    output logic [31:0]  signature,
    output logic [95:0]  prefix,
    output logic [2:0]   prefix_code,
    output logic [23:0]  aging_timeout,
    output logic [4:0]   time_shift,
    output logic         aging_enable,

    input  logic         count_refused,
    input  logic         count_bad_tag,
    input  logic         count_discard,
    input  logic         count_tx_frame,

    output logic         issue_valid,
    output logic [7:0]   issue_stream,
    input  logic         slot_release
);

    localparam int CREDIT_BITS = $clog2(NSLOTS + 1);

    // opcodes
    localparam logic [3:0] OP_TEMPLATE_WRITE = 4'd1;
    localparam logic [3:0] OP_TEMPLATE_READ  = 4'd2;
    localparam logic [3:0] OP_TXSTATE_WRITE  = 4'd3;
    localparam logic [3:0] OP_TXSTATE_READ   = 4'd4;
    localparam logic [3:0] OP_RXSTATE_WRITE  = 4'd5;
    localparam logic [3:0] OP_RXSTATE_READ   = 4'd6;
    localparam logic [3:0] OP_SETTING_WRITE  = 4'd7;
    localparam logic [3:0] OP_SETTING_READ   = 4'd8;
    localparam logic [3:0] OP_STREAM_ENABLE  = 4'd9;

    // settings
    localparam logic [7:0] SET_SIGNATURE     = 8'd0;
    localparam logic [7:0] SET_PREFIX0       = 8'd1;
    localparam logic [7:0] SET_PREFIX1       = 8'd2;
    localparam logic [7:0] SET_PREFIX2       = 8'd3;
    localparam logic [7:0] SET_PREFIX_LENGTH = 8'd4;
    localparam logic [7:0] SET_PACING        = 8'd5;
    localparam logic [7:0] SET_AGING_TIMEOUT = 8'd6;
    localparam logic [7:0] SET_TIME_SHIFT    = 8'd7;
    localparam logic [7:0] SET_CONTROL       = 8'd8;
    localparam logic [7:0] SET_REFUSED       = 8'd9;
    localparam logic [7:0] SET_BAD_TAG       = 8'd10;
    localparam logic [7:0] SET_RX_DISCARD    = 8'd11;
    localparam logic [7:0] SET_TX_FRAMES     = 8'd12;

    logic        req_seen;
    logic        command_active;
    logic        command_abandoned;
    logic        command_start;
    logic        unit_opcode;
    logic        template_opcode;
    logic        transmit_opcode;
    logic        receive_opcode;
    logic        local_start;
    logic        unit_done;
    logic        record_done;
    logic        record_ready;
    logic        command_finish;
    logic        local_error;
    logic        reads_back;
    logic        snapshot_capture;
    logic [31:0] stage_word;
    logic [31:0] setting_value;
    logic [6:0]  prefix_length;
    logic        prefix_length_ok;
    logic        setting_write;
    logic        enable_write;

    logic [15:0]  pacing;
    logic         run;
    logic [31:0]  refused_count;
    logic [31:0]  bad_tag_count;
    logic [31:0]  discard_count;
    logic [31:0]  tx_frame_count;
    logic [255:0] stream_enable;

    assign stage_word = cmd_stage[511:480];

    // command decode
    // No command starts while an RXSTATE_READ waits a cycle for its record. The finish of a
    // command that a ctl reset has cut then never shares a cycle with the finish of a new one.
    assign command_active  = tmpl_cmd_valid | txs_cmd_valid | rxs_cmd_valid;
    assign command_start   = (cmd_req != req_seen) & ~command_active & ~record_ready & ~ctl_reset;
    assign unit_opcode     = cmd_opcode >= OP_TEMPLATE_WRITE && cmd_opcode <= OP_RXSTATE_READ;
    assign template_opcode = cmd_opcode == OP_TEMPLATE_WRITE || cmd_opcode == OP_TEMPLATE_READ;
    assign transmit_opcode = cmd_opcode == OP_TXSTATE_WRITE || cmd_opcode == OP_TXSTATE_READ;
    assign receive_opcode  = cmd_opcode == OP_RXSTATE_WRITE || cmd_opcode == OP_RXSTATE_READ;
    assign local_start    = command_start & ~unit_opcode;
    assign unit_done      = (tmpl_cmd_valid & tmpl_cmd_done) | (txs_cmd_valid & txs_cmd_done)
                            | (rxs_cmd_valid & rxs_cmd_done);
    assign record_done    = rxs_cmd_valid & rxs_cmd_done & ~unit_cmd_write;
    assign command_finish = local_start | (unit_done & ~record_done) | record_ready;

    always_comb begin
        case (prefix_code)
            3'd0:    prefix_length = 7'd32;
            3'd1:    prefix_length = 7'd40;
            3'd2:    prefix_length = 7'd48;
            3'd3:    prefix_length = 7'd56;
            3'd4:    prefix_length = 7'd64;
            default: prefix_length = 7'd96;
        endcase
    end

    assign prefix_length_ok = stage_word == 32'd32 || stage_word == 32'd40 || stage_word == 32'd48
                              || stage_word == 32'd56 || stage_word == 32'd64 || stage_word == 32'd96;

    always_comb begin
        local_error = 1'b0;
        if (cmd_opcode == OP_SETTING_WRITE)
            local_error = cmd_index > SET_TX_FRAMES
                          || (cmd_index == SET_PREFIX_LENGTH && !prefix_length_ok)
                          || (cmd_index == SET_TIME_SHIFT && stage_word > 32'd16);
        else if (cmd_opcode == OP_SETTING_READ)
            local_error = cmd_index > SET_TX_FRAMES;
        else if (cmd_opcode != OP_STREAM_ENABLE)
            local_error = 1'b1;
    end

    assign setting_write = local_start & (cmd_opcode == OP_SETTING_WRITE) & ~local_error;
    assign enable_write  = local_start & (cmd_opcode == OP_STREAM_ENABLE);

    // handshake
    always_ff @(posedge clk) begin
        if (reset || ctl_reset) begin
            req_seen  <= 1'b0;
            cmd_ack   <= 1'b0;
            cmd_error <= 1'b0;
        end else begin
            if (command_start)
                req_seen <= cmd_req;
            if (command_finish && !command_abandoned) begin
                cmd_ack   <= ~cmd_ack;
                cmd_error <= local_start & local_error;
            end
        end
    end

    // A control reset clears the handshake but lets a unit command run to its done, since the
    // units expect valid to stay high until then. The abandoned command then ends without an ack.
    always_ff @(posedge clk) begin
        if (reset || command_finish)
            command_abandoned <= 1'b0;
        else if (ctl_reset && command_active)
            command_abandoned <= 1'b1;
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            tmpl_cmd_valid <= 1'b0;
            txs_cmd_valid  <= 1'b0;
            rxs_cmd_valid  <= 1'b0;
        end else if (command_start) begin
            tmpl_cmd_valid <= template_opcode;
            txs_cmd_valid  <= transmit_opcode;
            rxs_cmd_valid  <= receive_opcode;
        end else if (unit_done) begin
            tmpl_cmd_valid <= 1'b0;
            txs_cmd_valid  <= 1'b0;
            rxs_cmd_valid  <= 1'b0;
        end
    end

    // unit command fields
    // A ctl reset clears the opcode, index and STAGE while a unit command runs on, and software
    // can then write STAGE again, so the units work from a copy taken as the command starts.
    // The data is laid out for its unit here, which leaves no select in front of the SRAM
    // inputs. It needs no reset, because the units read it only under their valid.
    logic fields_clk;

    tct_clock_gate u_fields_gate (
        .clk         (clk),
        .enable      (reset | command_start),
        .test_enable (scan_en),
        .gated_clk   (fields_clk)
    );

    always_ff @(posedge fields_clk) begin
        if (reset) begin
            unit_cmd_write  <= 1'b0;
            unit_cmd_stream <= '0;
        end else begin
            unit_cmd_write  <= cmd_opcode[0];
            unit_cmd_stream <= cmd_index;
        end
    end

    always_ff @(posedge fields_clk) begin
        unit_cmd_data[511:384] <= cmd_stage[511:384];
        unit_cmd_data[383:64]  <= receive_opcode ? cmd_stage[511:192] : cmd_stage[383:64];
        unit_cmd_data[63:0]    <= transmit_opcode ? cmd_stage[511:448]
                                : receive_opcode ? cmd_stage[191:128] : cmd_stage[63:0];
    end

    // snapshot
    assign reads_back       = ~cmd_opcode[0] & (cmd_opcode != 4'd0) & (cmd_opcode <= OP_SETTING_READ);
    assign snapshot_capture = command_finish & reads_back & ~(local_start & local_error);

    // A receive record is registered as it arrives and reaches the snapshot one cycle later,
    // so RXSTATE_READ finishes a cycle after the statistics unit's done. The record comes from
    // a long path inside that unit, which then ends at a flop with no select in front of it.
    logic         record_clk;
    logic [383:0] receive_record;

    tct_clock_gate u_record_gate (
        .clk         (clk),
        .enable      (record_done),
        .test_enable (scan_en),
        .gated_clk   (record_clk)
    );

    always_ff @(posedge record_clk) begin
        receive_record <= rxs_cmd_rdata;
    end

    always_ff @(posedge clk) begin
        if (reset)
            record_ready <= 1'b0;
        else
            record_ready <= record_done;
    end

    always_comb begin
        case (cmd_index)
            SET_SIGNATURE:     setting_value = signature;
            SET_PREFIX0:       setting_value = prefix[95:64];
            SET_PREFIX1:       setting_value = prefix[63:32];
            SET_PREFIX2:       setting_value = prefix[31:0];
            SET_PREFIX_LENGTH: setting_value = {25'd0, prefix_length};
            SET_PACING:        setting_value = {16'd0, pacing};
            SET_AGING_TIMEOUT: setting_value = {8'd0, aging_timeout};
            SET_TIME_SHIFT:    setting_value = {27'd0, time_shift};
            SET_CONTROL:       setting_value = {30'd0, aging_enable, run};
            SET_REFUSED:       setting_value = refused_count;
            SET_BAD_TAG:       setting_value = bad_tag_count;
            SET_RX_DISCARD:    setting_value = discard_count;
            default:           setting_value = tx_frame_count;
        endcase
    end

    logic snapshot_clk;

    tct_clock_gate u_snapshot_gate (
        .clk         (clk),
        .enable      (snapshot_capture),
        .test_enable (scan_en),
        .gated_clk   (snapshot_clk)
    );

    // one-hot sources, one AND-OR level
    logic setting_source;

    assign setting_source = ~tmpl_cmd_valid & ~txs_cmd_valid & ~record_ready;

    always_ff @(posedge snapshot_clk) begin
        cmd_snapshot <= ({512{tmpl_cmd_valid}} & tmpl_cmd_rdata)
                      | ({512{txs_cmd_valid}} & {txs_cmd_rdata, 448'd0})
                      | ({512{record_ready}} & {receive_record, 128'd0})
                      | ({512{setting_source}} & {setting_value, 480'd0});
    end

    // settings
    logic settings_clk;

    tct_clock_gate u_settings_gate (
        .clk         (clk),
        .enable      (reset | setting_write),
        .test_enable (scan_en),
        .gated_clk   (settings_clk)
    );

    always_ff @(posedge settings_clk) begin
        if (reset) begin
            signature     <= '0;
            prefix        <= '0;
            prefix_code   <= 3'd5;
            pacing        <= 16'd3;
            aging_timeout <= 24'd4096;
            time_shift    <= '0;
            run           <= 1'b0;
            aging_enable  <= 1'b0;
        end else begin
            case (cmd_index)
                SET_SIGNATURE:
                    signature <= stage_word;
                SET_PREFIX0:
                    prefix[95:64] <= stage_word;
                SET_PREFIX1:
                    prefix[63:32] <= stage_word;
                SET_PREFIX2:
                    prefix[31:0] <= stage_word;
                SET_PREFIX_LENGTH:
                    prefix_code <= stage_word == 32'd32 ? 3'd0 : stage_word == 32'd40 ? 3'd1
                                 : stage_word == 32'd48 ? 3'd2 : stage_word == 32'd56 ? 3'd3
                                 : stage_word == 32'd64 ? 3'd4 : 3'd5;
                SET_PACING:
                    pacing <= stage_word[15:0];
                SET_AGING_TIMEOUT:
                    aging_timeout <= stage_word[23:0];
                SET_TIME_SHIFT:
                    time_shift <= stage_word[4:0];
                SET_CONTROL: begin
                    run          <= stage_word[0];
                    aging_enable <= stage_word[1];
                end
                default: ;
            endcase
        end
    end

    // global counters
    always_ff @(posedge clk) begin
        if (reset) begin
            refused_count  <= '0;
            bad_tag_count  <= '0;
            discard_count  <= '0;
            tx_frame_count <= '0;
        end else begin
            if (setting_write && cmd_index == SET_REFUSED)
                refused_count <= stage_word;
            else if (count_refused)
                refused_count <= refused_count + 32'd1;

            if (setting_write && cmd_index == SET_BAD_TAG)
                bad_tag_count <= stage_word;
            else if (count_bad_tag)
                bad_tag_count <= bad_tag_count + 32'd1;

            if (setting_write && cmd_index == SET_RX_DISCARD)
                discard_count <= stage_word;
            else if (count_discard)
                discard_count <= discard_count + 32'd1;

            if (setting_write && cmd_index == SET_TX_FRAMES)
                tx_frame_count <= stage_word;
            else if (count_tx_frame)
                tx_frame_count <= tx_frame_count + 32'd1;
        end
    end

    // stream enables
    logic enable_clk;

    tct_clock_gate u_enable_gate (
        .clk         (clk),
        .enable      (reset | enable_write),
        .test_enable (scan_en),
        .gated_clk   (enable_clk)
    );

    always_ff @(posedge enable_clk) begin
        if (reset)
            stream_enable <= '0;
        else
            stream_enable[cmd_index] <= stage_word[0];
    end

    // round-robin search, first stage
    logic [7:0]  last_stream;
    logic [15:0] group_any;
    logic [15:0] own_group;
    logic [15:0] own_above;
    logic [31:0] groups_rotated;
    logic        own_found;
    logic [3:0]  own_member;
    logic [3:0]  group_offset;
    logic        search_found;
    logic        search_own;
    logic [3:0]  search_group;
    logic [3:0]  search_member;

    for (genvar group = 0; group < 16; group++) begin : g_group
        assign group_any[group] = |stream_enable[16*group +: 16];
    end

    assign own_group    = stream_enable[16*last_stream[7:4] +: 16];
    assign own_above    = own_group & ~((16'd2 << last_stream[3:0]) - 16'd1);
    assign groups_rotated = {group_any, group_any} >> (last_stream[7:4] + 5'd1);

    always_comb begin
        own_found  = 1'b0;
        own_member = '0;
        for (int member = 15; member >= 0; member--) begin
            if (own_above[member]) begin
                own_found  = 1'b1;
                own_member = 4'(member);
            end
        end
        group_offset = 4'd15;
        for (int offset = 14; offset >= 0; offset--) begin
            if (groups_rotated[offset])
                group_offset = 4'(offset);
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            search_found  <= 1'b0;
            search_own    <= 1'b0;
            search_group  <= '0;
            search_member <= '0;
        end else begin
            search_found  <= |group_any;
            search_own    <= own_found;
            search_group  <= own_found ? last_stream[7:4] : last_stream[7:4] + 4'd1 + group_offset;
            search_member <= own_member;
        end
    end

    // round-robin search, second stage
    logic [15:0] next_group;
    logic [3:0]  next_member;
    logic        pick_found;
    logic [7:0]  pick;

    assign next_group = stream_enable[16*search_group +: 16];

    always_comb begin
        next_member = '0;
        for (int member = 15; member >= 0; member--) begin
            if (next_group[member])
                next_member = 4'(member);
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            pick_found <= 1'b0;
            pick       <= '0;
        end else begin
            pick_found <= search_found;
            pick       <= {search_group, search_own ? search_member : next_member};
        end
    end

    // issue
    logic [15:0]            since_issue;
    logic [15:0]            spacing;
    logic [CREDIT_BITS-1:0] credits;
    logic                   issue_now;

    assign spacing   = pacing < 16'd3 ? 16'd3 : pacing;
    assign issue_now = run & pick_found & stream_enable[pick] & (credits != '0) & (since_issue >= spacing);

    always_ff @(posedge clk) begin
        if (reset) begin
            issue_valid  <= 1'b0;
            issue_stream <= '0;
            last_stream  <= 8'hFF;
            since_issue  <= '0;
            credits      <= CREDIT_BITS'(NSLOTS);
        end else begin
            issue_valid <= issue_now;
            if (issue_now) begin
                issue_stream <= pick;
                last_stream  <= pick;
                since_issue  <= 16'd1;
            end else if (since_issue != 16'hFFFF) begin
                since_issue <= since_issue + 16'd1;
            end
            if (issue_now && !slot_release)
                credits <= credits - 1'b1;
            else if (slot_release && !issue_now)
                credits <= credits + 1'b1;
        end
    end

    issue_spacing: assert property (@(posedge clk) disable iff (reset)
        issue_valid |-> !$past(issue_valid, 1) && !$past(issue_valid, 2));

    snapshot_one_source: assert property (@(posedge clk) disable iff (reset)
        $onehot0({tmpl_cmd_valid, txs_cmd_valid, record_ready}));

    credits_bounded: assert property (@(posedge clk) disable iff (reset)
        credits <= CREDIT_BITS'(NSLOTS));

endmodule
