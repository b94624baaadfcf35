// One revision bit: a kept tie-high and tie-low pair, one of them wired out
module revision_tie #(
    parameter VALUE = 0
) (
    output wire value
);

    wire high;
    wire low;

    sg13g2_tiehi tie_high (
        .L_HI (high)
    );

    sg13g2_tielo tie_low (
        .L_LO (low)
    );

    // A metal fix moves the bit from one cell to the other.
    assign value = VALUE ? high : low;

endmodule
