// Macro port clock monitor

`timescale 1ns/1ps

package macro_clocking;

    bit checking = 1'b0;
    bit gate_open = 1'b1;
    bit bist_window = 1'b0;
    bit bist_expected = 1'b0;

endpackage

// A port of 256 words takes ten accesses a word in one March C- run, and a
// register file port takes five. ACCESSES = 0 leaves the count out, for the
// banks that the core initialises as soon as BIST ends.
module macro_port_monitor #(
    parameter integer ACCESSES = 0
) (
    input wire port_clk,
    input wire enable,
    input wire write
);

    integer accesses = 0;
    integer judged = 0;

    // Check every clock edge at the macro
    always @(posedge port_clk) begin
        if (macro_clocking::checking && !macro_clocking::gate_open && enable !== 1'b1)
            $error("%m: clock edge at %0t without an access, a reset or test mode", $time);
        if (macro_clocking::bist_window && enable === 1'b1)
            accesses = accesses + 1;
    end

    // Count the accesses of one BIST run
    always @(posedge macro_clocking::bist_window) begin
        accesses = 0;
    end

    always @(negedge macro_clocking::bist_window) begin
        if (ACCESSES > 0) begin
            judged = judged + 1;
            if (accesses != ACCESSES)
                $error("%m: %0d accesses in one BIST run, March C- gives %0d", accesses, ACCESSES);
        end
    end

    final begin
        if (ACCESSES > 0 && macro_clocking::bist_expected && judged == 0)
            $display("BENCH FAIL: %m: no BIST run judged");
    end

endmodule
