// Shared BIST port of the six memories. A shift chain on bist_en stops the
// functional side two cycles after bist_en rises, switches the macros to BIST
// mode four cycles later, and releases both in reverse order when bist_en
// falls. Requests pass the port registers straight to the selected macro, and
// read data returns one edge after the wrapper has captured it.
module bist_port (
    input  wire          clk,
    input  wire          scan_en,

    // chip BIST controller
    input  wire          bist_en,
    input  wire [2:0]    bist_sel,
    input  wire [10:0]   bist_addr,
    input  wire [63:0]   bist_din,
    input  wire [63:0]   bist_bm,
    input  wire          bist_men,
    input  wire          bist_wen,
    input  wire          bist_ren,
    output wire [63:0]   bist_dout,

    // to every unit
    output wire          functional_stop,
    output wire          functional_stop_next,
    output wire          bist_mode,

    // to the memories: banks 0 to 4, then the class table
    output wire [5:0]    memory_enable,
    output wire          memory_write,
    output wire          memory_read,
    output wire [10:0]   memory_address,
    output wire [63:0]   memory_data,
    output wire [63:0]   memory_mask,
    input  wire [383:0]  memory_read_data
);

    // No register here has a reset, so that BIST runs with the core held in
    // reset. The sequencing registers and the read valids follow the port
    // every cycle, so any power-up state has left them after eight edges.
    reg  [6:0]  enable_chain;
    reg         stop;
    wire        stop_next;
    reg         men_q;
    reg         wen_q;
    reg         ren_q;
    reg  [2:0]  sel_q;
    reg  [10:0] addr_q;
    reg  [63:0] din_q;
    reg  [63:0] bm_q;
    reg         read_second;
    reg         read_third;
    reg  [2:0]  sel_second;
    reg  [2:0]  sel_third;
    reg  [63:0] dout_q;

    wire access_clk;
    wire request_clk;
    wire dout_clk;
    wire access_allowed;
    wire access;
    wire [63:0] selected_data;

    // entry and exit sequence
    assign stop_next = |enable_chain[6:0];

    always @(posedge clk) begin
        enable_chain <= {enable_chain[5:0], bist_en};
        stop         <= stop_next;
    end

    // The stream readies are registers, so they take the stop a cycle early.
    assign functional_stop      = stop;
    assign functional_stop_next = stop_next;
    assign bist_mode       = enable_chain[5];

    // Accesses pass only while the mode has been steady for a cycle on both
    // sides, which keeps the macro rule even when bist_en comes back early.
    assign access_allowed = &enable_chain[6:3];

    // Port isolation. Every field but the enable is masked outside a
    // request, in gates of their own that layout places at the pins, so that
    // an idle bus toggles nothing past them.
    (* keep *) wire        open_wen  = bist_wen & bist_men;
    (* keep *) wire        open_ren  = bist_ren & bist_men;
    (* keep *) wire [2:0]  open_sel  = bist_sel & {3{bist_men}};
    (* keep *) wire [10:0] open_addr = bist_addr & {11{bist_men}};
    (* keep *) wire [63:0] open_din  = bist_din & {64{bist_men}};
    (* keep *) wire [63:0] open_bm   = bist_bm & {64{bist_men}};

    // The port registers and the read select are read only while the chain
    // is up, so they are clocked only then. An unknown power-up value waits
    // there until the first BIST run.
    clock_gate access_gate (
        .clk         (clk),
        .enable      (stop_next),
        .test_enable (scan_en),
        .gated_clk   (access_clk)
    );

    // port registers
    always @(posedge access_clk) begin
        men_q <= bist_men;
        wen_q <= open_wen;
        ren_q <= open_ren;
    end

    clock_gate request_gate (
        .clk         (access_clk),
        .enable      (enable_chain[0]),
        .test_enable (scan_en),
        .gated_clk   (request_clk)
    );

    always @(posedge request_clk) begin
        sel_q  <= open_sel;
        addr_q <= open_addr;
        din_q  <= open_din;
        bm_q   <= open_bm;
    end

    // fan-out to the macros
    assign access = men_q & access_allowed;

    assign memory_enable[0] = access & (sel_q == 3'd0);
    assign memory_enable[1] = access & (sel_q == 3'd1);
    assign memory_enable[2] = access & (sel_q == 3'd2);
    assign memory_enable[3] = access & (sel_q == 3'd3);
    assign memory_enable[4] = access & (sel_q == 3'd4);
    assign memory_enable[5] = access & (sel_q == 3'd5);
    assign memory_write     = wen_q;
    assign memory_read      = ren_q;
    assign memory_address   = addr_q;
    assign memory_data      = din_q;
    assign memory_mask      = bm_q;

    // read return
    always @(posedge clk) begin
        read_second <= access & ren_q & (sel_q < 3'd6);
        read_third  <= read_second;
    end

    always @(posedge access_clk) begin
        sel_second <= sel_q;
        sel_third  <= sel_second;
    end

    assign selected_data = (sel_third == 3'd0) ? memory_read_data[63:0]    :
                           (sel_third == 3'd1) ? memory_read_data[127:64]  :
                           (sel_third == 3'd2) ? memory_read_data[191:128] :
                           (sel_third == 3'd3) ? memory_read_data[255:192] :
                           (sel_third == 3'd4) ? memory_read_data[319:256] :
                                                 memory_read_data[383:320];

    clock_gate dout_gate (
        .clk         (access_clk),
        .enable      (read_third),
        .test_enable (scan_en),
        .gated_clk   (dout_clk)
    );

    always @(posedge dout_clk) begin
        dout_q <= selected_data;
    end

    assign bist_dout = dout_q;

endmodule
