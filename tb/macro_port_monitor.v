// Clock and access monitor for one macro port
//
// Watches the clock pin of one macro port, as the specification sets it out
// ("Clocks, resets and modes": each macro is clocked through an access
// clock gate, and the gate's enable is ORed with its domain's synchronized
// reset; "Memory BIST": one run is March C- over every word).
//   - The port's clock rises only when the port's enable is high at the
//     macro, while the reset holds the gate open, or in test mode.
//   - One BIST run, from the rise of bist_select to its fall without a reset
//     in between, gives exactly ACCESSES clock edges with the enable high.

`timescale 1ns/1ps

module macro_port_monitor #(
    parameter         NAME     = "macro",
    parameter integer ACCESSES = 2560
) (
    input wire port_clk,
    input wire enable,
    input wire reset,
    input wire test_enable,
    input wire bist_select,
    input wire checking,
    input wire expect_bist
);

    integer accesses = 0;
    integer judged = 0;
    reg     counting = 1'b0;
    reg     reset_seen = 1'b0;

    // Every clock edge at the macro is an access, a reset edge or test mode
    always @(posedge port_clk) begin
        if (checking === 1'b1) begin
            if (enable !== 1'b1 && reset !== 1'b1 && test_enable !== 1'b1)
                $error("%s: clock edge at %0t without an access, a reset or test mode", NAME, $time);
            if (counting && bist_select === 1'b1 && enable === 1'b1)
                accesses = accesses + 1;
        end
    end

    // One window a BIST run
    always @(posedge bist_select) begin
        accesses = 0;
        reset_seen = 1'b0;
        counting = (checking === 1'b1);
    end

    always @(posedge reset) begin
        reset_seen = 1'b1;
    end

    always @(negedge bist_select) begin
        if (counting && !reset_seen && reset !== 1'b1) begin
            judged = judged + 1;
            if (accesses != ACCESSES)
                $error("%s: %0d accesses in one BIST run, March C- gives %0d", NAME, accesses, ACCESSES);
        end
        counting = 1'b0;
    end

    // A BIST run that was asked for must have been judged
    final begin
        if (expect_bist === 1'b1 && judged == 0)
            $display("BENCH FAIL: %s: no BIST run judged", NAME);
    end

endmodule
