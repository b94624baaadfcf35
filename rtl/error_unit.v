// Error lanes: saturated difference, then its square in two stages.
// The square keeps bits 30:7 of e*e. The magnitude is split into two bytes so
// that the first stage holds only 8x8 products and the second their sum, and
// idle lanes feed zeros to the multipliers.
module error_unit (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire [1:0]  pair_valid,
    input  wire [3:0]  pair_line,
    input  wire [25:0] pair_index,
    input  wire [31:0] pair_replica,
    input  wire [31:0] pair_delayed,
    output reg  [1:0]  square_valid,
    output wire [3:0]  square_line,
    output wire [25:0] square_index,
    output wire [47:0] square_value,
    input  wire [3:0]  frontend_active,
    output wire        active
);

    reg [1:0] difference_valid;
    reg [1:0] product_valid;

    // unit clock, stopped while the front end is quiet
    reg  busy;
    wire unit_clock;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            busy <= 1'b1;
        else
            busy <= frontend_active != 4'd0;
    end

    clock_gate unit_gate (
        .clk(clk),
        .enable(busy),
        .test_enable(scan_en),
        .gated_clk(unit_clock)
    );

    // New pairs come with the replica side's activity.
    assign active = difference_valid != 2'b00 || product_valid != 2'b00 || square_valid != 2'b00;

    always @(posedge unit_clock or negedge rst_n) begin
        if (!rst_n) begin
            difference_valid <= 2'b00;
            product_valid <= 2'b00;
            square_valid <= 2'b00;
        end else begin
            difference_valid <= pair_valid;
            product_valid <= difference_valid;
            square_valid <= product_valid;
        end
    end

    genvar lane;
    generate
        for (lane = 0; lane < 2; lane = lane + 1) begin : error_lane
            wire [15:0] delayed = pair_delayed[16*lane +: 16];
            wire [15:0] replica = pair_replica[16*lane +: 16];

            // edge 1, the difference saturated to 16 bits
            wire [16:0] difference_full = {delayed[15], delayed} - {replica[15], replica};
            wire        overflow = difference_full[16] != difference_full[15];
            wire [15:0] saturated = overflow ? {difference_full[16], {15{!difference_full[16]}}} : difference_full[15:0];
            wire        difference_clock;
            reg  [15:0] difference;

            clock_gate difference_gate (
                .clk(unit_clock),
                .enable(pair_valid[lane]),
                .test_enable(scan_en),
                .gated_clk(difference_clock)
            );

            always @(posedge difference_clock)
                difference <= saturated;

            // A pair's line and index are written once, into a ring of three
            // slots, and read while the pair is in the square stage. The write
            // slot steps with each pair and the read slot with each square, so
            // the outputs change exactly when a square stage register would.
            // No more than three pairs of a lane are in flight, so a slot is
            // written again only at the edge where its square leaves.
            reg  [2:0]  write_slot;
            reg  [2:0]  read_slot;
            wire [14:0] tag [0:2];
            wire [14:0] square_tag = ({15{read_slot[0]}} & tag[0]) | ({15{read_slot[1]}} & tag[1]) |
                                     ({15{read_slot[2]}} & tag[2]);

            always @(posedge difference_clock or negedge rst_n) begin
                if (!rst_n)
                    write_slot <= 3'b001;
                else
                    write_slot <= {write_slot[1:0], write_slot[2]};
            end

            genvar entry;
            for (entry = 0; entry < 3; entry = entry + 1) begin : tag_slot
                wire       tag_clock;
                reg [14:0] tag_value;

                clock_gate tag_gate (
                    .clk(unit_clock),
                    .enable(pair_valid[lane] & write_slot[entry]),
                    .test_enable(scan_en),
                    .gated_clk(tag_clock)
                );

                always @(posedge tag_clock)
                    tag_value <= {pair_line[2*lane +: 2], pair_index[13*lane +: 13]};

                assign tag[entry] = tag_value;
            end

            // The magnitude is taken a stage later, in front of the products.
            // Negating -32768 gives 32768, which fits 16 unsigned bits.
            wire [15:0] magnitude = difference[15] ? 16'd0 - difference : difference;

            // edge 2, byte products of the isolated operand
            wire [15:0] operand = difference_valid[lane] ? magnitude : 16'd0;
            wire        large_error = magnitude[15:6] != 10'd0;
            wire        product_clock;
            wire        high_clock;
            reg         product_large;
            reg  [14:0] high_high;
            reg  [15:0] high_low;
            reg  [15:0] low_low;

            clock_gate product_gate (
                .clk(unit_clock),
                .enable(difference_valid[lane]),
                .test_enable(scan_en),
                .gated_clk(product_clock)
            );

            // Errors are mostly below 64, where both high products are zero.
            // Their gate opens for a large operand, or once more to clear the
            // products of the last one.
            clock_gate high_gate (
                .clk(unit_clock),
                .enable(difference_valid[lane] & (large_error | product_large)),
                .test_enable(scan_en),
                .gated_clk(high_clock)
            );

            always @(posedge product_clock)
                low_low <= operand[7:0] * operand[7:0];

            // set at reset so that the first pair loads the high products
            always @(posedge product_clock or negedge rst_n) begin
                if (!rst_n)
                    product_large <= 1'b1;
                else
                    product_large <= large_error;
            end

            always @(posedge high_clock) begin
                high_high <= operand[15:8] * operand[15:8];
                high_low <= operand[15:8] * operand[7:0];
            end

            // edge 3, sum and drop seven bits
            /* verilator lint_off UNUSEDSIGNAL */
            wire [30:0] square = {high_high, 16'd0} + {6'd0, high_low, 9'd0} + {15'd0, low_low};
            /* verilator lint_on UNUSEDSIGNAL */
            wire        square_clock;
            wire        result_high_clock;
            reg         result_large;
            reg  [4:0]  result_low;
            reg  [23:5] result_high;

            clock_gate square_gate (
                .clk(unit_clock),
                .enable(product_valid[lane]),
                .test_enable(scan_en),
                .gated_clk(square_clock)
            );

            // square bits 30:12, zero unless the error was 64 or more
            clock_gate result_high_gate (
                .clk(unit_clock),
                .enable(product_valid[lane] & (product_large | result_large)),
                .test_enable(scan_en),
                .gated_clk(result_high_clock)
            );

            always @(posedge square_clock)
                result_low <= square[11:7];

            // one slot behind the first write, so the first square reads slot 0
            always @(posedge square_clock or negedge rst_n) begin
                if (!rst_n)
                    read_slot <= 3'b100;
                else
                    read_slot <= {read_slot[1:0], read_slot[2]};
            end

            always @(posedge square_clock or negedge rst_n) begin
                if (!rst_n)
                    result_large <= 1'b1;
                else
                    result_large <= product_large;
            end

            always @(posedge result_high_clock)
                result_high <= square[30:12];

            assign square_line[2*lane +: 2] = square_tag[14:13];
            assign square_index[13*lane +: 13] = square_tag[12:0];
            assign square_value[24*lane +: 24] = {result_high, result_low};
        end
    endgenerate

endmodule
