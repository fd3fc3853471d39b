// Chiton-DMD macro clocking bench
//
// Runs the engine bench (dmd_engine_tb, the same plusargs) and watches the
// clock pin of every port of the 22 macros with macro_port_monitor. A
// single-port macro of 256 words takes 10 accesses a word in one March C-
// run; a register file of 32 words takes 5 reads and 5 writes a word on its
// own ports, since the collar drops the march's addresses above its 32
// words. A run that ends with no BIST window judged on a macro fails, so a
// BIST run that is not seen is never a pass.

`timescale 1ns/1ps

module dmd_engine_clocking_tb;

    dmd_engine_tb u_bench ();

    string test_name = "";

    initial begin
        void'($value$plusargs("test=%s", test_name));
    end

    wire checking = u_bench.checks_on;
    reg  expect_bist = 1'b0;

    initial begin
        #1;
        expect_bist = (test_name == "bist");
    end

    // Particle store: state, time and cell banks
    macro_port_monitor #(.NAME("u_store.u_state0"), .ACCESSES(2560)) u_state0 (
        .port_clk    (u_bench.dut.u_store.u_state0.u_macro.clk),
        .enable      (u_bench.dut.u_store.u_state0.u_macro.ce_in),
        .reset       (u_bench.dut.u_store.u_state0.reset),
        .test_enable (u_bench.dut.u_store.u_state0.test_enable),
        .bist_select (u_bench.dut.u_store.u_state0.bist_select),
        .checking    (checking),
        .expect_bist (expect_bist)
    );

    macro_port_monitor #(.NAME("u_store.u_state1"), .ACCESSES(2560)) u_state1 (
        .port_clk    (u_bench.dut.u_store.u_state1.u_macro.clk),
        .enable      (u_bench.dut.u_store.u_state1.u_macro.ce_in),
        .reset       (u_bench.dut.u_store.u_state1.reset),
        .test_enable (u_bench.dut.u_store.u_state1.test_enable),
        .bist_select (u_bench.dut.u_store.u_state1.bist_select),
        .checking    (checking),
        .expect_bist (expect_bist)
    );

    macro_port_monitor #(.NAME("u_store.u_time0"), .ACCESSES(2560)) u_time0 (
        .port_clk    (u_bench.dut.u_store.u_time0.u_macro.clk),
        .enable      (u_bench.dut.u_store.u_time0.u_macro.ce_in),
        .reset       (u_bench.dut.u_store.u_time0.reset),
        .test_enable (u_bench.dut.u_store.u_time0.test_enable),
        .bist_select (u_bench.dut.u_store.u_time0.bist_select),
        .checking    (checking),
        .expect_bist (expect_bist)
    );

    macro_port_monitor #(.NAME("u_store.u_time1"), .ACCESSES(2560)) u_time1 (
        .port_clk    (u_bench.dut.u_store.u_time1.u_macro.clk),
        .enable      (u_bench.dut.u_store.u_time1.u_macro.ce_in),
        .reset       (u_bench.dut.u_store.u_time1.reset),
        .test_enable (u_bench.dut.u_store.u_time1.test_enable),
        .bist_select (u_bench.dut.u_store.u_time1.bist_select),
        .checking    (checking),
        .expect_bist (expect_bist)
    );

    macro_port_monitor #(.NAME("u_store.u_cells0"), .ACCESSES(2560)) u_cells0 (
        .port_clk    (u_bench.dut.u_store.u_cells0.u_macro.clk),
        .enable      (u_bench.dut.u_store.u_cells0.u_macro.ce_in),
        .reset       (u_bench.dut.u_store.u_cells0.reset),
        .test_enable (u_bench.dut.u_store.u_cells0.test_enable),
        .bist_select (u_bench.dut.u_store.u_cells0.bist_select),
        .checking    (checking),
        .expect_bist (expect_bist)
    );

    macro_port_monitor #(.NAME("u_store.u_cells1"), .ACCESSES(2560)) u_cells1 (
        .port_clk    (u_bench.dut.u_store.u_cells1.u_macro.clk),
        .enable      (u_bench.dut.u_store.u_cells1.u_macro.ce_in),
        .reset       (u_bench.dut.u_store.u_cells1.reset),
        .test_enable (u_bench.dut.u_store.u_cells1.test_enable),
        .bist_select (u_bench.dut.u_store.u_cells1.bist_select),
        .checking    (checking),
        .expect_bist (expect_bist)
    );

    // Event queue: the read and write port of each node's register file
    genvar k;
    generate
        for (k = 0; k < 16; k = k + 1) begin : node
            macro_port_monitor #(.NAME($sformatf("u_queue.node[%0d] read", k)), .ACCESSES(160)) u_read (
                .port_clk    (u_bench.dut.u_queue.node[k].u_node.u_sram.u_macro.rclk),
                .enable      (u_bench.dut.u_queue.node[k].u_node.u_sram.u_macro.ren_in),
                .reset       (u_bench.dut.u_queue.node[k].u_node.u_sram.reset),
                .test_enable (u_bench.dut.u_queue.node[k].u_node.u_sram.test_enable),
                .bist_select (u_bench.dut.u_queue.node[k].u_node.u_sram.bist_select),
                .checking    (checking),
        .expect_bist (expect_bist)
            );

            macro_port_monitor #(.NAME($sformatf("u_queue.node[%0d] write", k)), .ACCESSES(160)) u_write (
                .port_clk    (u_bench.dut.u_queue.node[k].u_node.u_sram.u_macro.wclk),
                .enable      (u_bench.dut.u_queue.node[k].u_node.u_sram.u_macro.wen_in),
                .reset       (u_bench.dut.u_queue.node[k].u_node.u_sram.reset),
                .test_enable (u_bench.dut.u_queue.node[k].u_node.u_sram.test_enable),
                .bist_select (u_bench.dut.u_queue.node[k].u_node.u_sram.bist_select),
                .checking    (checking),
        .expect_bist (expect_bist)
            );
        end
    endgenerate

endmodule
