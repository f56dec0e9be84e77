// AXI4-Lite slave of the control domain, with the staging and snapshot words.
// Each channel raises its ready one cycle after it sees a request, so no port reaches a port
// through logic. A COMMAND write toggles cmd_req towards the core and holds its write response
// until the core toggles cmd_ack back, or until a core reset cuts the command short.
module tct_ctl #(
    parameter int WAYS = 4
) (
    input  logic         clk,
    input  logic         reset,
    input  logic         core_reset,
    input  logic         scan_en,

    input  logic [11:0]  s_axil_awaddr,
    input  logic         s_axil_awvalid,
    output logic         s_axil_awready,
    input  logic [31:0]  s_axil_wdata,
    input  logic [3:0]   s_axil_wstrb,
    input  logic         s_axil_wvalid,
    output logic         s_axil_wready,
    output logic [1:0]   s_axil_bresp,
    output logic         s_axil_bvalid,
    input  logic         s_axil_bready,
    input  logic [11:0]  s_axil_araddr,
    input  logic         s_axil_arvalid,
    output logic         s_axil_arready,
    output logic [31:0]  s_axil_rdata,
    output logic [1:0]   s_axil_rresp,
    output logic         s_axil_rvalid,
    input  logic         s_axil_rready,

    output logic         cmd_req,
    output logic [3:0]   cmd_opcode,
    output logic [7:0]   cmd_index,
    output logic [511:0] cmd_stage,
    input  logic         cmd_ack,
    input  logic         cmd_error,
    input  logic [511:0] cmd_snapshot
);

    localparam logic [1:0]  RESP_OKAY   = 2'b00;
    localparam logic [1:0]  RESP_SLVERR = 2'b10;
    localparam logic [31:0] ID_VALUE    = 32'h5443_5401;

    // word addresses
    localparam logic [9:0] WORD_ID      = 10'd0;
    localparam logic [9:0] WORD_STATUS  = 10'd1;
    localparam logic [9:0] WORD_COMMAND = 10'd2;

    logic [31:0] stage    [16];
    logic [31:0] snapshot [16];

    logic        write_ready;
    logic        write_fire;
    logic [9:0]  write_word;
    logic        write_to_stage;
    logic        write_to_command;
    logic        response_valid;
    logic [1:0]  response;

    logic        command_busy;
    logic        command_error;
    logic        ack_seen;
    logic        command_done;
    logic        command_reads;
    logic        snapshot_load;

    logic        read_ready;
    logic        read_fire;
    logic [9:0]  read_word;
    logic        read_valid;
    logic [31:0] read_data;
    logic [1:0]  read_response;

    // write address decode
    assign write_word       = s_axil_awaddr[11:2];
    assign write_to_stage   = write_word[9:4] == 6'd1;
    assign write_to_command = write_word == WORD_COMMAND;

    assign write_fire = write_ready & s_axil_awvalid & s_axil_wvalid;

    // write channel
    always_ff @(posedge clk) begin
        if (reset) begin
            write_ready <= 1'b0;
        end else if (write_ready) begin
            write_ready <= 1'b0;
        end else begin
            write_ready <= s_axil_awvalid & s_axil_wvalid & ~response_valid & ~command_busy
                           & ~(write_to_command & core_reset);
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            response_valid <= 1'b0;
            response       <= RESP_OKAY;
        end else if (command_busy && core_reset) begin
            response_valid <= 1'b1;
            response       <= RESP_SLVERR;
        end else if (command_done) begin
            response_valid <= 1'b1;
            response       <= cmd_error ? RESP_SLVERR : RESP_OKAY;
        end else if (write_fire && !(write_to_command && !core_reset)) begin
            response_valid <= 1'b1;
            response       <= write_to_stage ? RESP_OKAY : RESP_SLVERR;
        end else if (s_axil_bready) begin
            response_valid <= 1'b0;
        end
    end

    // command handshake
    assign command_done  = command_busy & (cmd_ack != ack_seen);
    assign command_reads = ~cmd_opcode[0] & (cmd_opcode != 4'd0) & (cmd_opcode <= 4'd8);
    assign snapshot_load = command_done & ~core_reset & ~cmd_error & command_reads;

    always_ff @(posedge clk) begin
        if (reset || core_reset) begin
            cmd_req  <= 1'b0;
            ack_seen <= 1'b0;
        end else begin
            if (write_fire && write_to_command)
                cmd_req <= ~cmd_req;
            if (command_done)
                ack_seen <= cmd_ack;
        end
    end

    // The ready is decided a ctl cycle ahead, so a COMMAND write can be taken in the ctl cycle in
    // which the core reset arrives. It ends with SLVERR as a command cut by that reset.
    always_ff @(posedge clk) begin
        if (reset) begin
            command_busy  <= 1'b0;
            command_error <= 1'b0;
            cmd_opcode    <= '0;
            cmd_index     <= '0;
        end else if (command_busy && core_reset) begin
            command_busy  <= 1'b0;
            command_error <= 1'b1;
        end else if (command_done) begin
            command_busy  <= 1'b0;
            command_error <= cmd_error;
        end else if (write_fire && write_to_command && core_reset) begin
            command_error <= 1'b1;
        end else if (write_fire && write_to_command) begin
            command_busy <= 1'b1;
            cmd_opcode   <= s_axil_wdata[3:0];
            cmd_index    <= s_axil_wdata[15:8];
        end
    end

    // staging words
    for (genvar word = 0; word < 16; word++) begin : g_stage
        logic        stage_clk;
        logic [31:0] value;

        tct_clock_gate u_gate (
            .clk         (clk),
            .enable      (reset | (write_fire & write_to_stage & (write_word[3:0] == word))),
            .test_enable (scan_en),
            .gated_clk   (stage_clk)
        );

        always_ff @(posedge stage_clk) begin
            if (reset) begin
                value <= '0;
            end else begin
                for (int lane = 0; lane < 4; lane++) begin
                    if (s_axil_wstrb[lane])
                        value[8*lane +: 8] <= s_axil_wdata[8*lane +: 8];
                end
            end
        end

        assign stage[word]                  = value;
        assign cmd_stage[511-32*word -: 32] = value;
    end

    // snapshot words
    logic snapshot_clk;

    tct_clock_gate u_snapshot_gate (
        .clk         (clk),
        .enable      (reset | snapshot_load),
        .test_enable (scan_en),
        .gated_clk   (snapshot_clk)
    );

    always_ff @(posedge snapshot_clk) begin
        for (int word = 0; word < 16; word++) begin
            if (reset)
                snapshot[word] <= '0;
            else
                snapshot[word] <= cmd_snapshot[511-32*word -: 32];
        end
    end

    // read channel
    assign read_word = s_axil_araddr[11:2];
    assign read_fire = read_ready & s_axil_arvalid;

    always_comb begin
        read_data     = '0;
        read_response = RESP_OKAY;
        if (read_word == WORD_ID)
            read_data = ID_VALUE;
        else if (read_word == WORD_STATUS)
            read_data = {24'd0, 4'(WAYS), 1'b0, core_reset, command_error, command_busy};
        else if (read_word[9:4] == 6'd1)
            read_data = stage[read_word[3:0]];
        else if (read_word[9:4] == 6'd2)
            read_data = snapshot[read_word[3:0]];
        else if (read_word != WORD_COMMAND)
            read_response = RESP_SLVERR;
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            read_ready    <= 1'b0;
            read_valid    <= 1'b0;
            s_axil_rdata  <= '0;
            s_axil_rresp  <= RESP_OKAY;
        end else begin
            read_ready <= ~read_ready & s_axil_arvalid & ~read_valid;
            if (read_fire) begin
                read_valid   <= 1'b1;
                s_axil_rdata <= read_data;
                s_axil_rresp <= read_response;
            end else if (s_axil_rready) begin
                read_valid <= 1'b0;
            end
        end
    end

    // We mask the outputs with reset so that they are low from the first cycle of a reset,
    // before the flops have seen an edge.
    assign s_axil_awready = write_ready & ~reset;
    assign s_axil_wready  = write_ready & ~reset;
    assign s_axil_bvalid  = response_valid & ~reset;
    assign s_axil_bresp   = response;
    assign s_axil_arready = read_ready & ~reset;
    assign s_axil_rvalid  = read_valid & ~reset;

endmodule
