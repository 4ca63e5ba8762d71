// Pool SRAM model with read fault injection
`timescale 1ns / 1ps

module RM_IHPSG13_1P_512x64_c2_bm_bist (
  input         A_CLK,
  input         A_MEN,
  input         A_WEN,
  input         A_REN,
  input  [8:0]  A_ADDR,
  input  [63:0] A_DIN,
  input         A_DLY,
  output [63:0] A_DOUT,
  input  [63:0] A_BM,
  input         A_BIST_CLK,
  input         A_BIST_EN,
  input         A_BIST_MEN,
  input         A_BIST_WEN,
  input         A_BIST_REN,
  input  [8:0]  A_BIST_ADDR,
  input  [63:0] A_BIST_DIN,
  input  [63:0] A_BIST_BM
);
  import tb_fault_pkg::*;

  reg [63:0] memory [0:511];
  reg [63:0] read_data;
  integer my_slice = -1;
  integer my_memory = -1;

  // Select the BIST port as the kit's model does
  wire        clock   = A_BIST_EN ? A_BIST_CLK  : A_CLK;
  wire        enable  = A_BIST_EN ? A_BIST_MEN  : A_MEN;
  wire        write   = A_BIST_EN ? A_BIST_WEN  : A_WEN;
  wire        read    = A_BIST_EN ? A_BIST_REN  : A_REN;
  wire [8:0]  address = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
  wire [63:0] data_in = A_BIST_EN ? A_BIST_DIN  : A_DIN;
  wire [63:0] bit_mask = A_BIST_EN ? A_BIST_BM  : A_BM;

  always @(posedge clock) begin : access
    reg [63:0] stored;
    reg [56:0] data;
    if (enable && write) begin
      stored = (memory[address] & ~bit_mask) | (data_in & bit_mask);
      memory[address] <= stored;
      if (read)
        read_data <= stored;

      // Check the code of every written word
      if (writes_checked && !clean_word(stored, 64)) begin
        bad_writes++;
        $display("%t SRAM %m: address %0d written with %h, not a clean (64,57) codeword", $time, address, stored);
      end

      // Learn which slice and word this instance holds
      if (learning && my_slice < 0) begin
        data = data_of_word64(stored);
        for (int k = 0; k < 4; k++) begin
          if (my_slice < 0 && data[23:0] == signature_depth[k]) begin
            my_slice = k;
            my_memory = 0;
          end
          if (my_slice < 0 && data[39:16] == signature_color[k]) begin
            my_slice = k;
            my_memory = 1;
          end
        end
        if (my_slice >= 0) begin
          models_identified++;
          $display("%t SRAM %m holds slice %0d pool word %0d", $time, my_slice, my_memory);
        end
      end
    end else if (enable && read) begin
      read_data <= memory[address] ^ read_flips(my_slice, my_memory, address);
    end
  end

  assign A_DOUT = read_data;
endmodule
