// Simulation model of the 64x64 register-file macro with its Liberty pin names.
module fakeregfile_64x64 (
  rclk,
  ren_in,
  raddr_in,
  rdata_out,
  wclk,
  wen_in,
  waddr_in,
  wdata_in,
  wmask_in
);
  input rclk;
  input ren_in;
  input [5:0] raddr_in;
  output [63:0] rdata_out;
  input wclk;
  input wen_in;
  input [5:0] waddr_in;
  input [63:0] wdata_in;
  input [63:0] wmask_in;

  reg [63:0] mem [0:63];
  reg [63:0] rdata_out;

  integer collisions = 0;

  // READ PORT
  // A read of the word that the write port writes at the same edge returns the
  // AND of old and new data in the written bits, as a real 1R1W macro returns a
  // mixture there. Both ports are taken to share one clock.
  always @(posedge rclk) begin
    if (ren_in) begin
      if (wen_in && waddr_in == raddr_in) begin
        rdata_out <= mem[raddr_in] & (~wmask_in | wdata_in);
        collisions = collisions + 1;
      end else begin
        rdata_out <= mem[raddr_in];
      end
    end
  end

  // WRITE PORT
  always @(posedge wclk) begin
    if (wen_in)
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
  end

  final begin
    if ($test$plusargs("macro_collisions"))
      $display("BENCH read-write collisions %0d in fakeregfile_64x64 %m", collisions);
  end
endmodule
