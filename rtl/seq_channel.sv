// Timed queue of one drive channel

module seq_channel #(
  parameter int NUM_LANES = 4
) (
  input  logic            clk,
  input  logic            rst,
  input  logic            scan_en,

  // Timer
  input  logic [27:0]     timer,
  input  logic [27:0]     timer_ahead,
  input  logic [27:0]     preset,
  input  logic            sync_accepted,
  input  logic            run,

  // Routed result
  input  logic            result,
  input  logic            fresh,

  // Queue in the command table
  input  logic            push,
  output logic [5:0]      tail,
  output logic [6:0]      count,
  output logic            fetch_req,
  output logic [5:0]      fetch_pointer,
  input  logic            fetch_grant,
  input  logic            fill,
  input  logic [63:0]     fill_word,

  // Pulse issue
  output logic [1:0]      need,
  output logic            front,
  output logic [1:0][3:0] frame,
  output logic [1:0]      free,
  input  logic            load_valid,
  input  logic            load_slot,
  input  logic [23:0]     load_offset,
  input  logic [23:0]     load_frequency,
  input  logic [23:0]     load_product,

  // Frame writes
  input  logic            written_valid,
  input  logic [3:0]      written_frame,
  input  logic [23:0]     written_offset,
  input  logic            ring_valid,
  input  logic [3:0]      ring_frame,

  // Phase update
  input  logic [15:0]     pending,
  input  logic            update_full,
  output logic            update_release,
  output logic [3:0]      update_frame,
  output logic [23:0]     update_step,

  // Acquire
  output logic            acquire_req,
  output logic [20:0]     acquire_payload,
  input  logic            acquire_grant,

  // Released pulse
  output logic            pulse_valid,
  output logic [23:0]     pulse_offset,
  output logic [23:0]     pulse_product,
  output logic [11:0]     pulse_amp,
  output logic [7:0]      pulse_start,
  output logic [7:0]      pulse_length,

  // Status
  output logic            playing,
  output logic            pulse_release,
  output logic            late,
  output logic            bad,
  input  logic            late_clear,
  input  logic            bad_clear
);

  localparam logic [2:0] OP_WAIT = 3'd0;
  localparam logic [2:0] OP_PULSE = 3'd1;
  localparam logic [2:0] OP_PAIR_FIRST = 3'd2;
  localparam logic [2:0] OP_PAIR_SECOND = 3'd3;
  localparam logic [2:0] OP_UPDATE = 3'd4;
  localparam logic [2:0] OP_ACQUIRE = 3'd5;

  // Lanes built on each feedline, the first NUM_LANES / 2 of its four
  localparam logic [3:0] BUILT = 4'((1 << (NUM_LANES / 2)) - 1);

  // Head slots
  logic [1:0]       slot_valid;
  logic [63:0]      word [2];
  logic [1:0]       due_count;
  logic [1:0]       due_preset;
  logic [1:0]       slot_clk;
  logic [1:0]       fill_to;
  logic [27:0]      time_next [2];
  logic [27:0]      count_distance [2];
  logic [27:0]      preset_distance [2];
  logic [1:0]       preset_due_ahead;
  logic [1:0]       kind_pulse;
  logic [1:0]       kind_first;
  logic [1:0]       kind_second;
  logic [1:0]       kind_update;
  logic [1:0]       kind_acquire;
  logic [1:0]       kind_wait;
  logic [1:0]       paired_at;

  // Candidates
  logic [1:0]       prepared;
  logic [23:0]      offset [2];
  logic [23:0]      product [2];
  logic [1:0]       load_to;
  logic [1:0]       written_hit;
  logic [1:0]       ring_hit;
  logic [1:0]       blocked;
  logic [1:0]       offset_clk;
  logic [1:0]       frequency_clk;
  logic [1:0]       product_clk;

  // Queue state
  logic [1:0]       held;
  logic [1:0]       freed;

  // Front command
  logic             second;
  logic             front_valid;
  logic             second_valid;
  logic [63:0]      front_word;
  logic [2:0]       opcode;
  logic             due;
  logic             paired;
  logic             choose_second;
  logic             gap_ok;
  logic             start_ok;
  logic             pulse_ok;
  logic             conditional;
  logic [3:0]       acquire_lanes;
  logic             is_pulse;
  logic             is_pair;
  logic             is_update;
  logic             is_acquire;
  logic             is_wait;
  logic             pair_empty;
  logic             release_pulse;
  logic             release_update;
  logic             release_acquire;
  logic             acquire_count;
  logic             acquire_preset;
  logic             release_wait;
  logic             release_now;
  logic             discard;
  logic             play;
  logic             late_set;
  logic             bad_set;

  // Playing
  logic [9:0]       play_count;
  logic             select_clk;

  assign second = ~front;
  assign front_valid = slot_valid[front];
  assign second_valid = slot_valid[second];
  assign front_word = word[front];
  assign opcode = front_word[63:61];

  // Due rule, with the preset compare for the cycle after an accepted sync
  assign due = run & (sync_accepted ? due_preset[front] : due_count[front]);

  // Local copy of the ring's frame index
  // The index is the ring access's address, which stays still from two
  // cycles before the access's frame write until the access ends, so a copy
  // taken every cycle equals it whenever ring_valid is high. The compare then
  // starts from a flop beside this unit instead of the ring bridge.
  logic [3:0]       ring_frame_copy;

  always_ff @(posedge clk) begin
    ring_frame_copy <= ring_frame;
  end

  // Candidate state of each slot
  always_comb begin
    for (int s = 0; s < 2; s++) begin
      frame[s] = word[s][3:0];
      need[s] = slot_valid[s] & (word[s][63:61] != OP_WAIT) & (word[s][63:61] <= OP_PAIR_SECOND) & ~prepared[s];
      blocked[s] = pending[word[s][3:0]];
      load_to[s] = load_valid & (load_slot == 1'(s));
      written_hit[s] = written_valid & (written_frame == word[s][3:0]);
      ring_hit[s] = ring_valid & (ring_frame_copy == word[s][3:0]);
    end
  end

  // Pair selection by the routed result
  // Each place's kind is decoded when its word is filled, so the pair test
  // starts from flops and only the result stays in front of the select.
  always_comb begin
    for (int s = 0; s < 2; s++) begin
      paired_at[s] = kind_first[s] & slot_valid[1 - s] & kind_second[1 - s];
    end
  end

  assign paired = paired_at[front];
  assign choose_second = paired & result;

  // Gap rule, the next pulse starts right after the last output cycle
  assign gap_ok = play_count < 10'd6;

  // Waits of every pulse and pair
  assign start_ok = gap_ok & ~blocked[front] & ~sync_accepted;

  // A pair waits for pending updates of both its frames
  assign pulse_ok = start_ok & (choose_second ? prepared[second] : prepared[front]) & ~(paired & blocked[second]);

  assign conditional = front_word[28];
  assign acquire_lanes = front_word[4:1] & BUILT;

  // Release decision, one term for each kind of command
  assign is_pulse = kind_pulse[front];
  assign is_pair = kind_first[front];
  assign is_update = kind_update[front];
  assign is_acquire = kind_acquire[front];
  assign is_wait = kind_wait[front];
  assign pair_empty = is_pair & result & ~paired;

  assign release_pulse = front_valid & due & ((is_pulse & pulse_ok) | (is_pair & second_valid & fresh & (pulse_ok | (pair_empty & start_ok))));
  assign release_update = front_valid & due & is_update & (~conditional | fresh) & (~update_full | (conditional & ~result));
  assign release_acquire = front_valid & is_acquire & acquire_grant;
  assign release_wait = front_valid & due & is_wait;
  assign release_now = release_pulse | release_update | release_acquire | release_wait;

  assign play = release_pulse & ~pair_empty;
  assign update_release = release_update & (~conditional | result);
  // The sync select comes last, so the window's grant path starts nearly at flops
  assign acquire_count = front_valid & is_acquire & run & due_count[front];
  assign acquire_preset = front_valid & is_acquire & due_preset[front];
  assign acquire_req = sync_accepted ? acquire_preset : acquire_count;
  assign bad_set = (release_pulse & pair_empty)
                 | (release_acquire & ((acquire_lanes == 4'd0) | (|(front_word[4:1] & ~BUILT))))
                 | (release_wait & (opcode != OP_WAIT));

  // An opcode 3 word without its first word leaves as soon as it is at the front
  assign discard = front_valid & kind_second[front];

  assign update_frame = front_word[3:0];
  assign update_step = front_word[27:4];
  assign acquire_payload = front_word[20:0];
  assign pulse_release = play;

  // Freed slots. Only pulse words can be in the pulse-issue pipeline, so its kill comes from
  // the pulse terms alone and stays off the acquire grant path.
  always_comb begin
    freed = 2'd0;
    freed[front] = release_now | discard;
    freed[second] = release_pulse & paired;
    free = 2'd0;
    free[front] = release_pulse | discard;
    free[second] = release_pulse & paired;
  end

  // A fetched word goes to the front when it is empty, else behind it
  always_comb begin
    fill_to = 2'd0;
    if (front_valid) begin
      fill_to[second] = fill;
    end else begin
      fill_to[front] = fill;
    end
  end

  // Queue pointers and counts
  assign fetch_req = (held < 2'd2) & (count > 7'(held));

  // Form each next value from the registers alone, so that the late push,
  // grant and release bits only select among them
  logic [1:0] freed_count;
  logic [6:0] count_next;
  logic [1:0] held_next;

  assign freed_count = 2'(freed[0]) + 2'(freed[1]);

  always_comb begin
    case ({push, freed_count})
      3'b100: count_next = count + 7'd1;
      3'b000, 3'b101: count_next = count;
      3'b001, 3'b110: count_next = count - 7'd1;
      default: count_next = count - 7'd2;
    endcase
    case ({fetch_grant, freed_count})
      3'b100: held_next = held + 2'd1;
      3'b000, 3'b101: held_next = held;
      3'b001, 3'b110: held_next = held - 2'd1;
      default: held_next = held - 2'd2;
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      tail <= 6'd0;
      fetch_pointer <= 6'd0;
      count <= 7'd0;
      held <= 2'd0;
    end else begin
      tail <= push ? tail + 6'd1 : tail;
      fetch_pointer <= fetch_pointer + 6'(fetch_grant);
      count <= count_next;
      held <= held_next;
    end
  end

  // Front slot, which moves on when only the front leaves
  always_ff @(posedge clk) begin
    if (rst) begin
      front <= 1'b0;
      slot_valid <= 2'd0;
    end else begin
      if (freed[front] && !freed[second]) begin
        front <= second;
      end
      slot_valid <= (slot_valid & ~freed) | fill_to;
    end
  end

  // Head words and their due flags
  for (genvar s = 0; s < 2; s++) begin : gen_slot
    clock_gate u_gate_word (
      .clk     (clk),
      .en      (fill_to[s]),
      .test_en (scan_en),
      .gclk    (slot_clk[s])
    );

    logic [63:0] word_value;
    logic [23:0] offset_value;
    logic [23:0] frequency_value;
    logic [23:0] product_value;

    always_ff @(posedge slot_clk[s]) begin
      word_value <= fill_word;
    end

    // Decode the kind with the fill
    always_ff @(posedge slot_clk[s]) begin
      kind_pulse[s] <= fill_word[63:61] == OP_PULSE;
      kind_first[s] <= fill_word[63:61] == OP_PAIR_FIRST;
      kind_second[s] <= fill_word[63:61] == OP_PAIR_SECOND;
      kind_update[s] <= fill_word[63:61] == OP_UPDATE;
      kind_acquire[s] <= fill_word[63:61] == OP_ACQUIRE;
      kind_wait[s] <= (fill_word[63:61] == OP_WAIT) | (fill_word[63:61] > OP_ACQUIRE);
    end

    assign word[s] = word_value;

    assign time_next[s] = fill_to[s] ? fill_word[60:33] : word[s][60:33];

    // Due when the timer has reached the time, modulo 2^28 over half the range
    assign count_distance[s] = timer_ahead - time_next[s];
    assign preset_distance[s] = preset - time_next[s];

    // In the sync cycle the next timer is the preset plus one. That distance is the preset
    // distance plus one, due unless it is 2^27 - 1, or due when it is 2^28 - 1.
    assign preset_due_ahead[s] = ~(preset_distance[s][27] ^ (&preset_distance[s][26:0]));

    always_ff @(posedge clk) begin
      if (rst) begin
        due_count[s] <= 1'b0;
        due_preset[s] <= 1'b0;
      end else begin
        due_count[s] <= sync_accepted ? preset_due_ahead[s] : ~count_distance[s][27];
        due_preset[s] <= ~preset_distance[s][27];
      end
    end

    // Candidate offset, frequency and product, where product stays frequency x (T + 5). A load
    // into a slot that leaves in the same cycle is dropped here, not in the pulse-issue unit.
    always_ff @(posedge clk) begin
      if (rst) begin
        prepared[s] <= 1'b0;
      end else if (fill_to[s] || freed[s]) begin
        prepared[s] <= 1'b0;
      end else if (load_to[s]) begin
        prepared[s] <= 1'b1;
      end else if (sync_accepted || ring_hit[s]) begin
        prepared[s] <= 1'b0;
      end
    end

    clock_gate u_gate_offset (
      .clk     (clk),
      .en      (load_to[s] | written_hit[s]),
      .test_en (scan_en),
      .gclk    (offset_clk[s])
    );

    always_ff @(posedge offset_clk[s]) begin
      if (load_to[s]) begin
        offset_value <= load_offset;
      end else begin
        offset_value <= written_offset;
      end
    end

    assign offset[s] = offset_value;

    clock_gate u_gate_frequency (
      .clk     (clk),
      .en      (load_to[s]),
      .test_en (scan_en),
      .gclk    (frequency_clk[s])
    );

    always_ff @(posedge frequency_clk[s]) begin
      frequency_value <= load_frequency;
    end

    clock_gate u_gate_product (
      .clk     (clk),
      .en      (load_to[s] | prepared[s]),
      .test_en (scan_en),
      .gclk    (product_clk[s])
    );

    always_ff @(posedge product_clk[s]) begin
      if (load_to[s]) begin
        product_value <= load_product;
      end else begin
        product_value <= product_value + frequency_value;
      end
    end

    assign product[s] = product_value;
  end

  // Candidate select register
  always_ff @(posedge clk) begin
    if (rst) begin
      pulse_valid <= 1'b0;
    end else begin
      pulse_valid <= play;
    end
  end

  clock_gate u_gate_select (
    .clk     (clk),
    .en      (play),
    .test_en (scan_en),
    .gclk    (select_clk)
  );

  // Each field is taken from the front and the second place first, and the
  // result picks between the two last. The front's wide fan-out then runs
  // beside the pair decision instead of behind it.
  logic [1:0][23:0] offset_now;
  logic [23:0]      front_offset;
  logic [23:0]      second_offset;
  logic [23:0]      front_product;
  logic [23:0]      second_product;
  logic [31:4]      front_fields;
  logic [31:4]      second_fields;

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      offset_now[s] = written_hit[s] ? written_offset : offset[s];
    end
  end

  assign front_offset = offset_now[front];
  assign second_offset = offset_now[second];
  assign front_product = product[front];
  assign second_product = product[second];
  assign front_fields = front_word[31:4];
  assign second_fields = word[second][31:4];

  always_ff @(posedge select_clk) begin
    pulse_offset <= choose_second ? second_offset : front_offset;
    pulse_product <= choose_second ? second_product : front_product;
    pulse_amp <= choose_second ? second_fields[15:4] : front_fields[15:4];
    pulse_start <= choose_second ? second_fields[23:16] : front_fields[23:16];
    pulse_length <= choose_second ? second_fields[31:24] : front_fields[31:24];
  end

  // Playing from the release through the last output cycle
  always_ff @(posedge clk) begin
    if (rst) begin
      play_count <= 10'd0;
    end else if (play) begin
      play_count <= {1'b0, choose_second ? second_fields[31:24] : front_fields[31:24], 1'b0} + 10'd6;
    end else if (play_count != 10'd0) begin
      play_count <= play_count - 10'd1;
    end
  end

  assign playing = play_count != 10'd0;

  // Sticky flags, a new event wins over the clear
  assign late_set = release_now & (timer != front_word[60:33]);

  always_ff @(posedge clk) begin
    if (rst) begin
      late <= 1'b0;
      bad <= 1'b0;
    end else begin
      late <= late_set | (late & ~late_clear);
      bad <= bad_set | discard | (bad & ~bad_clear);
    end
  end

endmodule
