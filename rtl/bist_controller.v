// Memory BIST controller

module bist_controller #(
    parameter MACROS = 22
) (
    input  wire              clk,
    input  wire              reset,
    input  wire              start,
    output reg               running,
    output reg               done,
    output wire              pass,
    output reg               soft_clear,

    output reg               bist_select,
    output reg               bist_ce,
    output reg               bist_we,
    output reg  [7:0]        bist_addr,
    output reg               bist_data,
    output reg               bist_compare,
    output reg               bist_expect,
    output reg               bist_clear,
    input  wire [MACROS-1:0] fail,
    output reg  [MACROS-1:0] fail_flags
);

    // Wait for the last read: macro access, collar compare, fail register
    localparam [2:0] DRAIN_CYCLES = 3'd3;

    // March C- elements
    // 0: up w0, 1: up r0 w1, 2: up r1 w0, 3: down r0 w1, 4: down r1 w0, 5: up r0
    reg        marching;
    reg [2:0]  element;
    reg        second_op;
    reg [7:0]  address;
    reg        draining;
    reg [2:0]  drain_count;
    reg        finishing;

    // Decode the current operation
    wire element_down;
    wire element_writes_only;
    wire element_reads_only;
    wire op_write;
    wire op_value;
    wire last_op;
    wire last_address;

    assign element_down        = (element == 3'd3) | (element == 3'd4);
    assign element_writes_only = (element == 3'd0);
    assign element_reads_only  = (element == 3'd5);

    assign op_write = element_writes_only | second_op;

    // Value read in the first op, and its inverse written in the second
    assign op_value = element_writes_only ? 1'b0 : (element[0] ~^ second_op);

    assign last_op      = element_writes_only | element_reads_only | second_op;
    assign last_address = element_down ? (address == 8'd0) : (address == 8'd255);

    // Step through the march
    always @(posedge clk) begin
        if (reset) begin
            marching    <= 1'b0;
            element     <= 3'd0;
            second_op   <= 1'b0;
            address     <= 8'd0;
            draining    <= 1'b0;
            drain_count <= 3'd0;
            finishing   <= 1'b0;
        end else if (start && !running) begin
            marching    <= 1'b1;
            element     <= 3'd0;
            second_op   <= 1'b0;
            address     <= 8'd0;
            draining    <= 1'b0;
            finishing   <= 1'b0;
        end else if (marching) begin
            if (!last_op) begin
                second_op <= 1'b1;
            end else begin
                second_op <= 1'b0;
                if (!last_address) begin
                    address <= element_down ? address - 8'd1 : address + 8'd1;
                end else if (element == 3'd5) begin
                    marching    <= 1'b0;
                    draining    <= 1'b1;
                    drain_count <= DRAIN_CYCLES;
                end else begin
                    element <= element + 3'd1;
                    address <= (element == 3'd2 || element == 3'd3) ? 8'd255 : 8'd0;
                end
            end
        end else if (draining) begin
            drain_count <= drain_count - 3'd1;
            if (drain_count == 3'd1) begin
                draining  <= 1'b0;
                finishing <= 1'b1;
            end
        end else begin
            finishing <= 1'b0;
        end
    end

    // Register the bus
    always @(posedge clk) begin
        if (reset) begin
            bist_ce      <= 1'b0;
            bist_we      <= 1'b0;
            bist_addr    <= 8'd0;
            bist_data    <= 1'b0;
            bist_compare <= 1'b0;
            bist_expect  <= 1'b0;
        end else begin
            bist_ce      <= marching;
            bist_we      <= marching & op_write;
            bist_addr    <= address;
            bist_data    <= op_value;
            bist_compare <= marching & ~op_write;
            bist_expect  <= op_value;
        end
    end

    // Register the fail bits from the collars
    reg [MACROS-1:0] fail_q;

    always @(posedge clk) begin
        if (reset) begin
            fail_q <= {MACROS{1'b0}};
        end else begin
            fail_q <= fail;
        end
    end

    // Clear the collars at the start, then clear the core once the march ends
    always @(posedge clk) begin
        if (reset) begin
            running     <= 1'b0;
            done        <= 1'b0;
            bist_select <= 1'b0;
            bist_clear  <= 1'b0;
            soft_clear  <= 1'b0;
            fail_flags  <= {MACROS{1'b0}};
        end else begin
            bist_clear <= start & ~running;
            soft_clear <= draining & (drain_count == 3'd1);
            if (start && !running) begin
                running     <= 1'b1;
                done        <= 1'b0;
                bist_select <= 1'b1;
                fail_flags  <= {MACROS{1'b0}};
            end else if (finishing) begin
                running     <= 1'b0;
                done        <= 1'b1;
                bist_select <= 1'b0;
                fail_flags  <= fail_q;
            end
        end
    end

    assign pass = done & ~(|fail_flags);

endmodule
