// behavioural model of the 128x64 register file, one read and one write port with a bit mask
// a read of the entry that is written in the same cycle returns unknown data in the written bits
module fakeregfile_128x64 (
    output reg [63:0] rdata_out,
    input      [6:0]  raddr_in,
    input             ren_in,
    input             rclk,
    input      [6:0]  waddr_in,
    input             wen_in,
    input      [63:0] wmask_in,
    input      [63:0] wdata_in,
    input             wclk
);

    reg [63:0] mem [0:127];

    always @(posedge wclk) begin
        if (wen_in)
            mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end

    always @(posedge rclk) begin
        if (ren_in && wen_in && raddr_in == waddr_in)
            rdata_out <= (mem[raddr_in] & ~wmask_in) | ({64{1'bx}} & wmask_in);
        else if (ren_in)
            rdata_out <= mem[raddr_in];
    end

endmodule
