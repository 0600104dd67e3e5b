// Reference walk and hash of the testbench
package cri_tb_pkg;

  localparam int NCHAN = 16;
  localparam int NMASKS = 4;
  localparam int ADDR_W = 43;

  typedef logic [NMASKS-1:0][ADDR_W-1:0] mask_set_t;

  // descriptor fields
  function automatic logic [127:0] make_descriptor(logic [47:0] base, logic [31:0] stride, int row_length,
                                                   int row_count, logic [7:0] attributes, logic [15:0] reserved);
    logic [127:0] descriptor;
    descriptor = '0;
    descriptor[47:0] = base;
    descriptor[79:48] = stride;
    descriptor[91:80] = row_length[11:0];
    descriptor[103:92] = row_count[11:0];
    descriptor[111:104] = attributes;
    descriptor[127:112] = reserved;
    return descriptor;
  endfunction

  function automatic int row_length_of(logic [127:0] descriptor);
    return int'(descriptor[91:80]);
  endfunction

  function automatic int row_count_of(logic [127:0] descriptor);
    return int'(descriptor[103:92]);
  endfunction

  function automatic logic [7:0] attributes_of(logic [127:0] descriptor);
    return descriptor[111:104];
  endfunction

  function automatic int sector_count(logic [127:0] descriptor);
    return row_length_of(descriptor) * row_count_of(descriptor);
  endfunction

  // sector address of walk index k, row by row, wrapping at 2^43
  function automatic logic [ADDR_W-1:0] sector_address(logic [127:0] descriptor, int k);
    int row_length;
    longint unsigned row;
    longint unsigned column;
    longint unsigned sum;
    row_length = row_length_of(descriptor);
    row = longint'(k / row_length);
    column = longint'(k % row_length);
    sum = longint'(descriptor[47:5]) + row * longint'(descriptor[79:53]) + column;
    return sum[ADDR_W-1:0];
  endfunction

  function automatic int hash_channel(logic [ADDR_W-1:0] address, mask_set_t masks);
    logic [3:0] channel;
    for (int i = 0; i < NMASKS; i++) begin
      channel[i] = ^(address & masks[i]);
    end
    return int'(channel);
  endfunction

  function automatic logic [63:0] request_word(logic [ADDR_W-1:0] address, int slot, logic [7:0] attributes);
    logic [63:0] request;
    request = '0;
    request[42:0] = address;
    request[47:43] = slot[4:0];
    request[55:48] = attributes;
    return request;
  endfunction

  function automatic mask_set_t reset_masks();
    mask_set_t masks;
    for (int i = 0; i < NMASKS; i++) begin
      masks[i] = 43'd1 << i;
    end
    return masks;
  endfunction

  // xorshift64, so that a run repeats exactly from its seed
  function automatic longint unsigned next_random(ref longint unsigned state);
    state ^= state << 13;
    state ^= state >> 7;
    state ^= state << 17;
    return state;
  endfunction

endpackage
