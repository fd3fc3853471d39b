// Behavioural model of fakeregfile_32x46

module fakeregfile_32x46 (
    input  wire         rclk,
    input  wire         ren_in,
    input  wire [4:0]   raddr_in,
    output reg  [45:0]  rdata_out,
    input  wire         wclk,
    input  wire         wen_in,
    input  wire [4:0]   waddr_in,
    input  wire [45:0]  wdata_in,
    input  wire [45:0]  wmask_in
);

    reg [45:0] mem [0:31];
    reg [8*32-1:0] fault_name;
    reg fault;
    reg [63:0] fault_until;
    integer fault_address;
    integer i;

    // Plant a stuck-at-0 on bit 0 of word 5 (or +sram_fault_address) when
    // +sram_fault names this macro, until +sram_fault_until_ns if given
    initial begin
        fault = 1'b0;
        if (!$value$plusargs("sram_fault_until_ns=%d", fault_until))
            fault_until = 64'hffffffffffffffff;
        if (!$value$plusargs("sram_fault_address=%d", fault_address))
            fault_address = 5;
        if ($value$plusargs("sram_fault=%s", fault_name))
            fault = (fault_name == "fakeregfile_32x46");
    end

    // Write the masked bits
    always @(posedge wclk) begin
        if (wen_in) begin
            for (i = 0; i < 46; i = i + 1) begin
                if (wmask_in[i])
                    mem[waddr_in][i] <= wdata_in[i];
            end
            if (fault && ($time < fault_until) && {27'd0, waddr_in} == fault_address)
                mem[waddr_in][0] <= 1'b0;
        end
    end

    // Read the old word when the same address is written in this cycle
    always @(posedge rclk) begin
        if (ren_in) begin
            rdata_out <= mem[raddr_in];
            if (fault && ($time < fault_until) && {27'd0, raddr_in} == fault_address)
                rdata_out[0] <= 1'b0;
        end
    end

endmodule
