// Behavioural model of fakeram7_256x34

module fakeram7_256x34 (
    input  wire         clk,
    input  wire         ce_in,
    input  wire         we_in,
    input  wire [7:0]   addr_in,
    input  wire [33:0]  wd_in,
    output reg  [33:0]  rd_out
);

    reg [33:0] mem [0:255];
    reg [8*32-1:0] fault_name;
    reg fault;
    reg [63:0] fault_until;
    integer fault_address;

    // Plant a stuck-at-0 on bit 0 of word 5 (or +sram_fault_address) when
    // +sram_fault names this macro, until +sram_fault_until_ns if given
    initial begin
        fault = 1'b0;
        if (!$value$plusargs("sram_fault_until_ns=%d", fault_until))
            fault_until = 64'hffffffffffffffff;
        if (!$value$plusargs("sram_fault_address=%d", fault_address))
            fault_address = 5;
        if ($value$plusargs("sram_fault=%s", fault_name))
            fault = (fault_name == "fakeram7_256x34");
    end

    // Write replaces the word, read returns it, the output is undefined after a write
    always @(posedge clk) begin
        if (ce_in) begin
            if (we_in) begin
                mem[addr_in] <= wd_in;
                if (fault && ($time < fault_until) && {24'd0, addr_in} == fault_address)
                    mem[addr_in][0] <= 1'b0;
                rd_out <= {34{1'bx}};
            end else begin
                rd_out <= mem[addr_in];
                if (fault && ($time < fault_until) && {24'd0, addr_in} == fault_address)
                    rd_out[0] <= 1'b0;
            end
        end
    end

endmodule
