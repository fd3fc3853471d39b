// Macro clocking bench

`timescale 1ns/1ps

module dmd_engine_clocking_tb;

    dmd_engine_tb u_bench ();

    // Bind a monitor to every macro port, by macro type, so that the bench
    // finds the macros in the flat netlist as well as in the RTL
    bind fakeram_256x128 macro_port_monitor #(.ACCESSES(2560)) u_clock_monitor (
        .port_clk (clk),
        .enable   (ce_in),
        .write    (we_in)
    );

    bind fakeram7_256x32 macro_port_monitor #(.ACCESSES(0)) u_clock_monitor (
        .port_clk (clk),
        .enable   (ce_in),
        .write    (we_in)
    );

    bind fakeram7_256x34 macro_port_monitor #(.ACCESSES(0)) u_clock_monitor (
        .port_clk (clk),
        .enable   (ce_in),
        .write    (we_in)
    );

    bind fakeregfile_32x46 macro_port_monitor #(.ACCESSES(160)) u_read_clock_monitor (
        .port_clk (rclk),
        .enable   (ren_in),
        .write    (1'b0)
    );

    bind fakeregfile_32x46 macro_port_monitor #(.ACCESSES(160)) u_write_clock_monitor (
        .port_clk (wclk),
        .enable   (wen_in),
        .write    (1'b1)
    );

    // Note every state word write at the bank pins
    bind fakeram_256x128 state_write_monitor u_write_monitor (
        .port_clk (clk),
        .enable   (ce_in),
        .write    (we_in),
        .address  (addr_in)
    );

    // Take the pop, the peek steps and the walk traffic from the commit
    // unit. A flat netlist has no commit_unit, so the probe is left out there
    // and the bench reads the registers in place of the measurement.
    bind commit_unit commit_probe u_commit_probe (
        .clk              (clk),
        .clear            (clear || bist_running),
        .counters_clear   (clear || clear_counters),
        .run              (run),
        .commit_pop       (commit_pop),
        .owner_id         (owner_id),
        .partner_id       (partner_id),
        .sequencer_idle   (state == S_IDLE),
        .datapath_start   (datapath_start),
        .datapath_done    (datapath_done),
        .walk_valid       (walk_valid),
        .walk_ready       (walk_ready),
        .walk_tag         (walk_tag),
        .ins_done         (ins_done),
        .walker_empty     (walker_empty),
        .walker_empty_tag (walker_empty_tag),
        .min_empty        (min_empty),
        .min_empty_tag    (min_empty_tag),
        .queue_idle       (queue_idle),
        .spec_confirm     (spec_confirm),
        .spec_squash      (spec_squash)
    );

    // Hold the gates open in reset and for the synchronizer's release
    integer released_edges = 0;

    always @(posedge u_bench.clk or negedge u_bench.rst_n) begin
        if (!u_bench.rst_n)
            released_edges <= 0;
        else if (released_edges < 4)
            released_edges <= released_edges + 1;
    end

    always @* begin
        macro_clocking::gate_open = !u_bench.rst_n || released_edges < 4 || u_bench.test_mode;
        macro_clocking::checking = u_bench.checks_on;
        macro_clocking::bist_window = u_bench.bist_window;
    end

    // Expect a judged BIST run in the BIST test
    string test_name = "";

    initial begin
        void'($value$plusargs("test=%s", test_name));
        macro_clocking::bist_expected = (test_name == "bist");
    end

endmodule
