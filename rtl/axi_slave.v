// AXI4-Lite slave on aclk. It serves one transfer at a time and hands each
// access to the register file on clk as a level held until the register file
// answers. Readies are one-cycle pulses raised after the registered valid, so
// the inputs need no logic ahead of their port registers but the masks that
// keep an idle bus from toggling them. A core reset request
// stops new transfers and answers a pending one with SLVERR.
module axi_slave (
    input  wire        aclk,
    input  wire        reset_n,
    input  wire        scan_en,

    // AXI4-Lite
    input  wire        axi_awvalid,
    output wire        axi_awready,
    // Address bits 1:0 are ignored.
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [13:0] axi_awaddr,
    input  wire        axi_wvalid,
    output wire        axi_wready,
    input  wire [31:0] axi_wdata,
    input  wire [3:0]  axi_wstrb,
    output wire        axi_bvalid,
    input  wire        axi_bready,
    output wire [1:0]  axi_bresp,
    input  wire        axi_arvalid,
    output wire        axi_arready,
    input  wire [13:0] axi_araddr,
    /* verilator lint_on UNUSEDSIGNAL */
    output wire        axi_rvalid,
    input  wire        axi_rready,
    output wire [31:0] axi_rdata,
    output wire [1:0]  axi_rresp,

    // core side, on clk
    input  wire        core_reset_request,
    output wire        access_request,
    output wire        access_write,
    output wire [13:2] access_address,
    output wire [31:0] access_write_data,
    output wire [3:0]  access_strobe,
    input  wire        access_busy,
    input  wire        access_done,
    input  wire        access_error,
    input  wire [31:0] access_read_data
);

    localparam [2:0] STATE_WAIT    = 3'd0;
    localparam [2:0] STATE_IDLE    = 3'd1;
    localparam [2:0] STATE_ACCEPT  = 3'd2;
    localparam [2:0] STATE_PART    = 3'd3;
    localparam [2:0] STATE_FORWARD = 3'd4;
    localparam [2:0] STATE_RESPOND = 3'd5;

    localparam [1:0] RESPONSE_OKAY   = 2'b00;
    localparam [1:0] RESPONSE_SLVERR = 2'b10;

    reg  [2:0]  state;
    reg         awvalid_q;
    reg         wvalid_q;
    reg         arvalid_q;
    reg  [13:2] awaddr_q;
    reg  [31:0] wdata_q;
    reg  [3:0]  wstrb_q;
    reg  [13:2] araddr_q;
    reg         awready_q;
    reg         wready_q;
    reg         arready_q;
    reg         is_read;
    reg         have_address;
    reg         have_data;
    reg         failed;
    reg         request_q;
    reg  [13:2] address_q;
    reg  [31:0] write_data_q;
    reg  [3:0]  strobe_q;
    reg         bvalid_q;
    reg  [1:0]  bresp_q;
    reg         rvalid_q;
    reg  [1:0]  rresp_q;
    reg  [31:0] rdata_q;

    wire control_clk;
    wire awaddr_clk;
    wire wdata_clk;
    wire araddr_clk;
    wire payload_clk;
    wire rdata_clk;
    wire answer_ready;
    wire answer_error;
    wire response_taken;

    // Port isolation. Each payload is masked by its channel's valid, in gates
    // of their own that layout places at the pins.
    (* keep *) wire [13:2] open_awaddr = axi_awaddr[13:2] & {12{axi_awvalid}};
    (* keep *) wire [31:0] open_wdata  = axi_wdata & {32{axi_wvalid}};
    (* keep *) wire [3:0]  open_wstrb  = axi_wstrb & {4{axi_wvalid}};
    (* keep *) wire [13:2] open_araddr = axi_araddr[13:2] & {12{axi_arvalid}};

    // port registers, payloads gated by their own valid
    always @(posedge aclk or negedge reset_n) begin
        if (!reset_n) begin
            awvalid_q <= 1'b0;
            wvalid_q  <= 1'b0;
            arvalid_q <= 1'b0;
        end else begin
            awvalid_q <= axi_awvalid;
            wvalid_q  <= axi_wvalid;
            arvalid_q <= axi_arvalid;
        end
    end

    clock_gate awaddr_gate (
        .clk         (aclk),
        .enable      (axi_awvalid),
        .test_enable (scan_en),
        .gated_clk   (awaddr_clk)
    );

    clock_gate wdata_gate (
        .clk         (aclk),
        .enable      (axi_wvalid),
        .test_enable (scan_en),
        .gated_clk   (wdata_clk)
    );

    clock_gate araddr_gate (
        .clk         (aclk),
        .enable      (axi_arvalid),
        .test_enable (scan_en),
        .gated_clk   (araddr_clk)
    );

    always @(posedge awaddr_clk) begin
        awaddr_q <= open_awaddr;
    end

    always @(posedge wdata_clk) begin
        wdata_q <= open_wdata;
        wstrb_q <= open_wstrb;
    end

    always @(posedge araddr_clk) begin
        araddr_q <= open_araddr;
    end

    // transfer control
    // The register file's answer counts only while the request is up. A core
    // reset request overrides it, since the core state is about to be cleared.
    assign answer_ready   = core_reset_request | failed | (request_q & access_done);
    assign answer_error   = core_reset_request | failed | access_error;
    assign response_taken = (bvalid_q & axi_bready) | (rvalid_q & axi_rready);

    // Control and responses are clocked outside the idle state, and in it
    // while a valid is up or a flag of the last transfer is left to clear.
    // The responses are always down by then.
    clock_gate control_gate (
        .clk         (aclk),
        .enable      (state != STATE_IDLE || awvalid_q || wvalid_q || arvalid_q
                      || have_address || have_data || failed),
        .test_enable (scan_en),
        .gated_clk   (control_clk)
    );

    always @(posedge control_clk or negedge reset_n) begin
        if (!reset_n) begin
            state        <= STATE_WAIT;
            awready_q    <= 1'b0;
            wready_q     <= 1'b0;
            arready_q    <= 1'b0;
            is_read      <= 1'b0;
            have_address <= 1'b0;
            have_data    <= 1'b0;
            failed       <= 1'b0;
            request_q    <= 1'b0;
        end else begin
            case (state)
                STATE_WAIT: begin
                    if (!access_busy && !core_reset_request) begin
                        state <= STATE_IDLE;
                    end
                end

                STATE_IDLE: begin
                    have_address <= 1'b0;
                    have_data    <= 1'b0;
                    failed       <= 1'b0;
                    if (!core_reset_request) begin
                        if (awvalid_q && wvalid_q) begin
                            awready_q <= 1'b1;
                            wready_q  <= 1'b1;
                            is_read   <= 1'b0;
                            state     <= STATE_ACCEPT;
                        end else if (arvalid_q) begin
                            arready_q <= 1'b1;
                            is_read   <= 1'b1;
                            state     <= STATE_ACCEPT;
                        end else if (awvalid_q) begin
                            awready_q <= 1'b1;
                            is_read   <= 1'b0;
                            state     <= STATE_ACCEPT;
                        end else if (wvalid_q) begin
                            wready_q <= 1'b1;
                            is_read  <= 1'b0;
                            state    <= STATE_ACCEPT;
                        end
                    end
                end

                STATE_ACCEPT: begin
                    awready_q <= 1'b0;
                    wready_q  <= 1'b0;
                    arready_q <= 1'b0;
                    if (awready_q) begin
                        have_address <= 1'b1;
                    end
                    if (wready_q) begin
                        have_data <= 1'b1;
                    end
                    if (core_reset_request) begin
                        failed <= 1'b1;
                    end
                    if (is_read || ((have_address || awready_q) && (have_data || wready_q))) begin
                        state <= STATE_FORWARD;
                    end else begin
                        state <= STATE_PART;
                    end
                end

                STATE_PART: begin
                    if (core_reset_request) begin
                        failed <= 1'b1;
                    end else if (!have_address && awvalid_q) begin
                        awready_q <= 1'b1;
                        state     <= STATE_ACCEPT;
                    end else if (!have_data && wvalid_q) begin
                        wready_q <= 1'b1;
                        state    <= STATE_ACCEPT;
                    end
                end

                STATE_FORWARD: begin
                    if (answer_ready) begin
                        request_q <= 1'b0;
                        state     <= STATE_RESPOND;
                    end else if (!request_q && !access_busy) begin
                        request_q <= 1'b1;
                    end
                end

                STATE_RESPOND: begin
                    if (response_taken) begin
                        state <= STATE_IDLE;
                    end
                end

                default: begin
                    state <= STATE_WAIT;
                end
            endcase
        end
    end

    // hand-off payload, loaded as each half is accepted
    clock_gate payload_gate (
        .clk         (control_clk),
        .enable      (state == STATE_ACCEPT),
        .test_enable (scan_en),
        .gated_clk   (payload_clk)
    );

    always @(posedge payload_clk) begin
        if (arready_q) begin
            address_q <= araddr_q;
        end else if (awready_q) begin
            address_q <= awaddr_q;
        end
        if (wready_q) begin
            write_data_q <= wdata_q;
            strobe_q     <= wstrb_q;
        end
    end

    assign access_request    = request_q;
    assign access_write      = ~is_read;
    assign access_address    = address_q;
    assign access_write_data = write_data_q;
    assign access_strobe     = strobe_q;

    // responses
    // bready and rready reach the valid registers through one gate, because
    // the valid must fall right after the handshake edge.
    always @(posedge control_clk or negedge reset_n) begin
        if (!reset_n) begin
            bvalid_q <= 1'b0;
            bresp_q  <= RESPONSE_OKAY;
            rvalid_q <= 1'b0;
            rresp_q  <= RESPONSE_OKAY;
        end else if (state == STATE_FORWARD && answer_ready) begin
            bvalid_q <= ~is_read;
            rvalid_q <= is_read;
            bresp_q  <= answer_error ? RESPONSE_SLVERR : RESPONSE_OKAY;
            rresp_q  <= answer_error ? RESPONSE_SLVERR : RESPONSE_OKAY;
        end else begin
            bvalid_q <= bvalid_q & ~axi_bready;
            rvalid_q <= rvalid_q & ~axi_rready;
        end
    end

    clock_gate rdata_gate (
        .clk         (control_clk),
        .enable      (state == STATE_FORWARD),
        .test_enable (scan_en),
        .gated_clk   (rdata_clk)
    );

    always @(posedge rdata_clk) begin
        if (answer_ready) begin
            rdata_q <= answer_error ? 32'd0 : access_read_data;
        end
    end

    assign axi_awready = awready_q;
    assign axi_wready  = wready_q;
    assign axi_arready = arready_q;
    assign axi_bvalid  = bvalid_q;
    assign axi_bresp   = bresp_q;
    assign axi_rvalid  = rvalid_q;
    assign axi_rresp   = rresp_q;
    assign axi_rdata   = rdata_q;

endmodule
