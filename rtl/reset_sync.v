// Two-stage reset synchronizer, bypassed in scan mode
module reset_sync (
    input  wire clk,
    input  wire reset_in_n,
    input  wire scan_mode,
    output wire reset_out_n
);

    // Both edges of the pin are taken at clock edges, so the stages have no
    // asynchronous reset. The second stage only reaches reset trees.
    reg stage_first;
    reg stage_second;

    always @(posedge clk) begin
        stage_first  <= reset_in_n;
        stage_second <= stage_first;
    end

    // A kit mux, kept by synthesis, so that the bypass stays one cell that
    // the constant scan_mode of the functional mode blocks
    sg13g2_mux2_1 bypass (
        .A0 (stage_second),
        .A1 (reset_in_n),
        .S  (scan_mode),
        .X  (reset_out_n)
    );

endmodule
