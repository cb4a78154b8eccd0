// behavioural model of the kit's two-clock register file macro
// a read and a write of one row on coincident edges return the old word
package regfile_activity;

  // reads of each tone hold bank, counted here because the bench does not
  // look inside dut
  int tone_reads [3] = '{0, 0, 0};

  // the bank that an instance path names, -1 for any other macro
  function automatic int tone_bank(string path);
    string key;
    key = "u_tone_hold.bank[";
    for (int i = 0; i + key.len() < path.len(); i++) begin
      if (path.substr(i, i + key.len() - 1) == key) return path[i + key.len()] - "0";
    end
    return -1;
  endfunction

endpackage

module fakeregfile_128x64 (
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [6:0]  raddr_in,
  output logic [63:0] rdata_out
);

  import regfile_activity::*;

  logic [63:0] memory [0:127];
  int          bank = -1;

  always_ff @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  always_ff @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= memory[raddr_in];
    end
  end

  // read count
  initial bank = tone_bank($sformatf("%m"));

  always @(posedge rclk) begin
    if (ren_in && bank >= 0) begin
      tone_reads[bank] <= tone_reads[bank] + 1;
    end
  end

endmodule
