// SRAM fault injection controls
`timescale 1ns / 1ps

package tb_fault_pkg;

  localparam int SLOTS = 4;

  // Injection slots: a read of the target word gets flip_bits XORed onto DOUT while reads_left > 0
  int          target_slice   [SLOTS] = '{default: -1};
  int          target_memory  [SLOTS] = '{default: -1};
  int          target_address [SLOTS] = '{default: -1};
  logic [63:0] flip_bits      [SLOTS] = '{default: '0};
  int          reads_left     [SLOTS] = '{default: 0};
  int          flips_done     [SLOTS] = '{default: 0};

  // Identification of the twelve models from a signature fragment per slice
  bit          learning = 0;
  logic [23:0] signature_depth   [4] = '{24'h3C5A90, 24'h3C5A91, 24'h3C5A92, 24'h3C5A93};
  logic [23:0] signature_color   [4] = '{24'h96A530, 24'h96A531, 24'h96A532, 24'h96A533};
  int          signature_pixel   [4] = '{37, 87, 137, 187};
  int          models_identified = 0;

  // Written words that are not clean codewords, counted once the first core reset has acted, since a
  // slice may write a random word before its reset synchronizer clears it
  bit          writes_checked = 0;
  int          bad_writes = 0;

  // Data bit k of a (64,57) or (16,11) codeword sits at the k-th position that is not a power of two
  function automatic int data_position(int k);
    int position = 0;
    int count = -1;
    while (count < k) begin
      position++;
      if ((position & (position - 1)) != 0)
        count++;
    end
    return position;
  endfunction

  function automatic logic [56:0] data_of_word64(logic [63:0] word);
    logic [56:0] data;
    for (int k = 0; k < 57; k++)
      data[k] = word[data_position(k)];
    return data;
  endfunction

  function automatic logic [10:0] data_of_word16(logic [15:0] word);
    logic [10:0] data;
    for (int k = 0; k < 11; k++)
      data[k] = word[data_position(k)];
    return data;
  endfunction

  // Check syndrome and overall parity
  function automatic bit clean_word(logic [63:0] word, int width);
    int syndrome = 0;
    bit parity = 0;
    for (int i = 0; i < width; i++) begin
      if (word[i] === 1'b1) begin
        syndrome = syndrome ^ i;
        parity = ~parity;
      end
    end
    return syndrome == 0 && parity == 0;
  endfunction

  function automatic void arm(int slot, int slice, int memory, int address, logic [63:0] bits, int reads);
    target_slice[slot] = slice;
    target_memory[slot] = memory;
    target_address[slot] = address;
    flip_bits[slot] = bits;
    reads_left[slot] = reads;
    flips_done[slot] = 0;
  endfunction

  function automatic void disarm_all();
    for (int slot = 0; slot < SLOTS; slot++) begin
      reads_left[slot] = 0;
      target_slice[slot] = -1;
    end
  endfunction

  // Return the bits to flip on this read and use up the matching slots
  function automatic logic [63:0] read_flips(int slice, int memory, int address);
    logic [63:0] bits = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (reads_left[slot] > 0 && slice >= 0 && target_slice[slot] == slice && target_memory[slot] == memory
          && (target_address[slot] < 0 || target_address[slot] == address)) begin
        bits = bits ^ flip_bits[slot];
        reads_left[slot]--;
        flips_done[slot]++;
      end
    end
    return bits;
  endfunction

endpackage
