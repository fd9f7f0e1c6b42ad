// PSEQ testbench definitions

package pseq_tb_pkg;

  // Command opcodes
  localparam logic [2:0] OPCODE_WAIT = 3'd0;
  localparam logic [2:0] OPCODE_PULSE = 3'd1;
  localparam logic [2:0] OPCODE_PAIR_FIRST = 3'd2;
  localparam logic [2:0] OPCODE_PAIR_SECOND = 3'd3;
  localparam logic [2:0] OPCODE_UPDATE = 3'd4;
  localparam logic [2:0] OPCODE_ACQUIRE = 3'd5;

  // Register addresses
  localparam logic [15:0] ADDRESS_ID = 16'h0000;
  localparam logic [15:0] ADDRESS_TIMER = 16'h0001;
  localparam logic [15:0] ADDRESS_TIMER_PRESET = 16'h0002;
  localparam logic [15:0] ADDRESS_STATUS = 16'h0003;
  localparam logic [15:0] ADDRESS_STORE_REFUSED = 16'h0004;
  localparam logic [15:0] ADDRESS_THRESHOLD = 16'h0010;
  localparam logic [15:0] ADDRESS_SUM = 16'h0018;
  localparam logic [15:0] ADDRESS_SELECT = 16'h0020;
  localparam logic [15:0] ADDRESS_PUSH = 16'h0028;
  localparam logic [15:0] ADDRESS_CH_STATUS = 16'h0030;
  localparam logic [15:0] ADDRESS_FRAME = 16'h0040;
  localparam logic [15:0] ADDRESS_ENV = 16'h1000;
  localparam logic [15:0] ADDRESS_WGT = 16'h1400;
  localparam logic [15:0] ADDRESS_CMD = 16'h1600;

  // Ring packet types
  localparam logic [1:0] PACKET_READ = 2'd0;
  localparam logic [1:0] PACKET_WRITE = 2'd1;
  localparam logic [1:0] PACKET_READ_RESPONSE = 2'd2;
  localparam logic [1:0] PACKET_WRITE_RESPONSE = 2'd3;

  // Status bits
  localparam int STATUS_RUN = 0;
  localparam int STATUS_SYNC_IGNORED = 1;
  localparam int STATUS_PHASE0 = 2;
  localparam int STATUS_PHASE1 = 3;
  localparam int STATUS_OPEN0 = 4;
  localparam int STATUS_OPEN1 = 5;
  localparam int CHANNEL_LATE = 8;
  localparam int CHANNEL_OVERFLOW = 9;
  localparam int CHANNEL_BAD = 10;
  localparam int CHANNEL_PLAYING = 11;

  function automatic logic [63:0] command_word(logic [2:0] opcode, logic [27:0] time_field, logic [32:0] payload);
    return {opcode, time_field, payload};
  endfunction

  function automatic logic [32:0] pulse_payload(int frame, int amplitude, int start, int words);
    logic [32:0] payload;
    payload = '0;
    payload[3:0] = frame[3:0];
    payload[15:4] = amplitude[11:0];
    payload[23:16] = start[7:0];
    payload[31:24] = 8'(words - 1);
    return payload;
  endfunction

  function automatic logic [63:0] pulse_command(logic [27:0] time_field, int frame, int amplitude, int start, int words);
    return command_word(OPCODE_PULSE, time_field, pulse_payload(frame, amplitude, start, words));
  endfunction

  function automatic logic [63:0] pair_first_command(logic [27:0] time_field, int frame, int amplitude, int start, int words);
    return command_word(OPCODE_PAIR_FIRST, time_field, pulse_payload(frame, amplitude, start, words));
  endfunction

  function automatic logic [63:0] pair_second_command(int frame, int amplitude, int start, int words);
    return command_word(OPCODE_PAIR_SECOND, 28'd0, pulse_payload(frame, amplitude, start, words));
  endfunction

  function automatic logic [63:0] update_command(logic [27:0] time_field, int frame, logic [23:0] step, bit conditional);
    logic [32:0] payload;
    payload = '0;
    payload[3:0] = frame[3:0];
    payload[27:4] = step;
    payload[28] = conditional;
    return command_word(OPCODE_UPDATE, time_field, payload);
  endfunction

  function automatic logic [63:0] acquire_command(logic [27:0] time_field, int feedline, logic [3:0] mask, int samples, int base);
    logic [32:0] payload;
    payload = '0;
    payload[0] = feedline[0];
    payload[4:1] = mask;
    payload[12:5] = 8'(samples - 1);
    payload[20:13] = base[7:0];
    return command_word(OPCODE_ACQUIRE, time_field, payload);
  endfunction

  function automatic logic [63:0] wait_command(logic [27:0] time_field);
    return command_word(OPCODE_WAIT, time_field, 33'd0);
  endfunction

  // One sample's contribution, sI*wI - sQ*wQ
  function automatic logic signed [39:0] sample_term(logic [23:0] sample, logic [31:0] weight);
    logic signed [11:0] sample_i;
    logic signed [11:0] sample_q;
    logic signed [15:0] weight_i;
    logic signed [15:0] weight_q;
    logic signed [39:0] product_i;
    logic signed [39:0] product_q;
    sample_i = sample[11:0];
    sample_q = sample[23:12];
    weight_i = weight[15:0];
    weight_q = weight[31:16];
    product_i = 40'(sample_i) * 40'(weight_i);
    product_q = 40'(sample_q) * 40'(weight_q);
    return product_i - product_q;
  endfunction

  // Phase of a pulse, offset + frequency x t mod 2^24
  function automatic logic [23:0] pulse_phase(logic [23:0] offset, logic [23:0] frequency, logic [47:0] t);
    logic [47:0] product;
    product = 48'(frequency) * 48'(t[23:0]);
    return offset + product[23:0];
  endfunction

  // Due rule, modulo 2^28 over a horizon of 2^27
  function automatic bit is_due(logic [47:0] timer, logic [27:0] time_field);
    logic [27:0] difference;
    difference = timer[27:0] - time_field;
    return difference[27] == 1'b0;
  endfunction

endpackage
