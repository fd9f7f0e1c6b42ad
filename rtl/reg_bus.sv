// Core register bus

module reg_bus #(
  parameter int NUM_LANES = 4
) (
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,

  // Access from the ring crossing, held while open
  input  logic              acc_valid,
  input  logic              acc_write,
  input  logic [15:0]       acc_addr,
  input  logic [127:0]      acc_wdata,
  output logic              acc_done,
  output logic              acc_error,
  output logic [127:0]      acc_rdata,
  input  logic              acc_abort,
  output logic              acc_idle,

  // Timer
  input  logic [47:0]       timer,
  input  logic [47:0]       preset,
  input  logic              run,
  input  logic              sync_ignored,
  output logic              preset_we,
  output logic              ignored_clear,

  // Readout
  input  logic [1:0]        strobe_phase,
  input  logic [1:0]        window_open,
  output logic [7:0]        threshold_we,
  output logic [7:0]        missed_clear,
  input  logic [7:0][39:0]  threshold,
  input  logic [7:0][39:0]  sum,
  input  logic [7:0]        result,
  input  logic [7:0]        fresh,
  input  logic [7:0]        missed,

  // Router
  output logic [7:0]        select_we,
  input  logic [7:0][3:0]   select,

  // Channels
  input  logic [7:0][6:0]   queue_count,
  input  logic [7:0][5:0]   queue_tail,
  input  logic [7:0]        late,
  input  logic [7:0]        bad,
  input  logic [7:0]        playing,
  output logic [7:0]        late_clear,
  output logic [7:0]        bad_clear,
  output logic [7:0]        push,

  // Command tables
  output logic [1:0]        table_req,
  output logic              table_we,
  output logic [7:0]        table_addr,
  input  logic [1:0]        table_grant,
  input  logic [1:0][63:0]  table_rdata,

  // Frame file
  output logic [3:0]        frame_index,
  output logic              frame_we,
  input  logic [47:0]       frame_rdata,
  input  logic              frame_write_done,

  // Envelope stores
  output logic [3:0]        env_req,
  output logic [3:0]        env_we,
  output logic [3:0][7:0]   env_addr,
  output logic [3:0][127:0] env_wdata,
  input  logic [3:0]        env_grant,
  input  logic [3:0][127:0] env_rdata,

  // Weight stores
  output logic [1:0]        weight_req,
  output logic [1:0]        weight_we,
  output logic [1:0][7:0]   weight_addr,
  output logic [1:0][127:0] weight_wdata,
  input  logic [1:0]        weight_grant,
  input  logic [1:0][127:0] weight_rdata
);

  localparam logic [31:0] IDENTIFIER = 32'h5053_4551;

  // Lanes built on each feedline, the first NUM_LANES / 2 of its four
  localparam logic [3:0] BUILT = 4'((1 << (NUM_LANES / 2)) - 1);

  typedef enum logic [2:0] {
    IDLE,
    DECODE,
    RESPOND,
    PUSH,
    FRAME,
    STORE_READ,
    STORE_DATA
  } state_t;

  state_t      state;
  logic        error_held;

  // Address decode, registered in the cycle of acc_valid
  logic        address_clk;
  logic        hit_id;
  logic        hit_timer;
  logic        hit_preset;
  logic        hit_status;
  logic        hit_refused;
  logic        hit_threshold;
  logic        hit_sum;
  logic        hit_select;
  logic        hit_push;
  logic        hit_channel;
  logic        hit_frame;
  logic        hit_env;
  logic        hit_weight;
  logic        hit_table;
  logic        hit_store;
  logic        read_only;
  logic        write_only;
  logic        mapped;
  logic [2:0]  index;
  logic [7:0]  index_hot;
  logic [1:0]  env_index;
  logic        weight_index;
  logic        table_index;
  logic [5:0]  store_hot;
  logic [3:0]  env_read_hot;
  logic [1:0]  weight_read_hot;
  logic [1:0]  table_read_hot;

  // Access steps
  logic        start;
  logic        start_write;
  logic        refuse;
  logic        lane_built;
  logic        source_built;
  logic        queue_full;
  logic        store_busy;
  logic        store_grant;

  // Holding registers for posted store writes, envelope stores 0 to 3 then weight stores
  logic [5:0]  hold_valid;
  logic [7:0]  hold_addr [6];
  logic [127:0] hold_data [6];
  logic [5:0]  hold_load;
  logic [5:0]  hold_done;
  logic [5:0]  hold_clk;
  logic [5:0]  read_req;

  // Counters and flags
  logic [15:0] refused;
  logic        refused_count;
  logic        refused_clk;
  logic [7:0]  overflow;

  // Lists for the read selects
  logic [39:0]  threshold_list [8];
  logic [42:0]  sum_list [8];
  logic [3:0]   select_list [8];
  logic [11:0]  channel_list [8];
  logic [5:0]   tail_list [8];
  logic [127:0] env_list [4];
  logic [127:0] weight_list [2];
  logic [63:0]  table_list [2];

  for (genvar k = 0; k < 8; k++) begin : gen_list
    assign threshold_list[k] = threshold[k];
    assign sum_list[k] = {missed[k], fresh[k], result[k], sum[k]};
    assign select_list[k] = select[k];
    assign channel_list[k] = {playing[k], bad[k], overflow[k], late[k], 1'b0, queue_count[k]};
    assign tail_list[k] = queue_tail[k];
  end

  for (genvar j = 0; j < 4; j++) begin : gen_env_list
    assign env_list[j] = env_rdata[j];
  end

  for (genvar f = 0; f < 2; f++) begin : gen_store_list
    assign weight_list[f] = weight_rdata[f];
    assign table_list[f] = table_rdata[f];
  end

  // Decode the held address one cycle ahead, so the access steps and the read select start
  // from flops
  clock_gate u_gate_address (
    .clk     (clk),
    .en      (acc_valid),
    .test_en (scan_en),
    .gclk    (address_clk)
  );

  always_ff @(posedge address_clk) begin
    index <= acc_addr[2:0];
    index_hot <= 8'd1 << acc_addr[2:0];
    env_index <= acc_addr[9:8];
    weight_index <= acc_addr[8];
    table_index <= (acc_addr[15:3] == 13'h0005) ? acc_addr[2] : acc_addr[8];
    hit_id <= acc_addr == 16'h0000;
    hit_timer <= acc_addr == 16'h0001;
    hit_preset <= acc_addr == 16'h0002;
    hit_status <= acc_addr == 16'h0003;
    hit_refused <= acc_addr == 16'h0004;
    hit_threshold <= acc_addr[15:3] == 13'h0002;
    hit_sum <= acc_addr[15:3] == 13'h0003;
    hit_select <= acc_addr[15:3] == 13'h0004;
    hit_push <= acc_addr[15:3] == 13'h0005;
    hit_channel <= acc_addr[15:3] == 13'h0006;
    hit_frame <= acc_addr[15:4] == 12'h004;
    hit_env <= acc_addr[15:10] == 6'b000100;
    hit_weight <= acc_addr[15:9] == 7'b0001010;
    hit_table <= acc_addr[15:9] == 7'b0001011;
    if (acc_addr[15:10] == 6'b000100) begin
      store_hot <= 6'd1 << acc_addr[9:8];
    end else begin
      store_hot <= 6'd16 << acc_addr[8];
    end
    env_read_hot <= (acc_addr[15:10] == 6'b000100) ? 4'd1 << acc_addr[9:8] : 4'd0;
    weight_read_hot <= (acc_addr[15:9] == 7'b0001010) ? 2'd1 << acc_addr[8] : 2'd0;
    table_read_hot <= (acc_addr[15:9] == 7'b0001011) ? 2'd1 << acc_addr[8] : 2'd0;
  end

  assign hit_store = hit_env | hit_weight;

  assign mapped = hit_id | hit_timer | hit_preset | hit_status | hit_refused | hit_threshold
                | hit_sum | hit_select | hit_push | hit_channel | hit_frame | hit_store | hit_table;
  assign read_only = hit_id | hit_timer | hit_refused | hit_table;
  assign write_only = hit_push;

  // A posted write waits in the store of this access
  assign store_busy = |(hold_valid & store_hot);

  // First cycle of an access after its decode
  assign start = (state == DECODE) & ~acc_abort;
  assign start_write = start & acc_write;
  assign queue_full = channel_list[index][6];

  // Thresholds and router sources of lanes that are not built are refused
  assign lane_built = BUILT[index[1:0]];
  assign source_built = acc_wdata[3] | BUILT[acc_wdata[1:0]];

  always_comb begin
    refuse = ~mapped;
    if (acc_write && hit_threshold && !lane_built) begin
      refuse = 1'b1;
    end
    if (acc_write && hit_select && !source_built) begin
      refuse = 1'b1;
    end
    if (acc_write && read_only) begin
      refuse = 1'b1;
    end
    if (!acc_write && write_only) begin
      refuse = 1'b1;
    end
    if (acc_write && hit_push && queue_full) begin
      refuse = 1'b1;
    end
    if (acc_write && hit_store && store_busy) begin
      refuse = 1'b1;
    end
  end

  // Register writes take effect at the end of the decode cycle
  assign preset_we = start_write & hit_preset;
  assign ignored_clear = start_write & hit_status & acc_wdata[1];

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      threshold_we[k] = start_write & hit_threshold & index_hot[k] & lane_built;
      missed_clear[k] = start_write & hit_sum & index_hot[k] & acc_wdata[42];
      select_we[k] = start_write & hit_select & index_hot[k] & source_built;
      late_clear[k] = start_write & hit_channel & index_hot[k] & acc_wdata[8];
      bad_clear[k] = start_write & hit_channel & index_hot[k] & acc_wdata[10];
    end
  end

  // Access sequence
  assign store_grant = hit_env ? env_grant[env_index] : weight_grant[weight_index];

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      error_held <= 1'b0;
    end else if (acc_abort) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (acc_valid) begin
            state <= DECODE;
          end
        end
        DECODE: begin
          error_held <= refuse;
          if (refuse) begin
            state <= RESPOND;
          end else if (acc_write && hit_push) begin
            state <= PUSH;
          end else if (acc_write && hit_frame) begin
            state <= FRAME;
          end else if (!acc_write && (hit_store || hit_table)) begin
            state <= STORE_READ;
          end else begin
            state <= RESPOND;
          end
        end
        PUSH: begin
          if (table_grant[table_index]) begin
            state <= RESPOND;
          end
        end
        FRAME: begin
          if (frame_write_done) begin
            state <= RESPOND;
          end
        end
        STORE_READ: begin
          // A grant while the store is busy belongs to the posted write ahead of this read
          if (hit_table ? table_grant[table_index] : (store_grant & ~store_busy)) begin
            state <= STORE_DATA;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Store read data arrives in the cycle after the grant, and the crossing takes it then
  assign acc_done = (state == RESPOND) | (state == STORE_DATA);
  assign acc_error = (state == RESPOND) & error_held;
  assign acc_idle = state == IDLE;

  // Command table port, pushes at the channel's tail
  always_comb begin
    table_req = 2'd0;
    if (!acc_abort && (state == PUSH || (state == STORE_READ && hit_table))) begin
      table_req[table_index] = 1'b1;
    end
  end

  // Take the push address in the decode cycle
  // Only this access's push moves the indexed channel's tail, so the tail
  // read one cycle ahead is the tail of the push cycle. The tail select then
  // ends at a register instead of at the command table's address pins.
  logic [7:0] push_addr;
  logic       push_addr_clk;

  clock_gate u_gate_push_addr (
    .clk     (clk),
    .en      (state == DECODE),
    .test_en (scan_en),
    .gclk    (push_addr_clk)
  );

  always_ff @(posedge push_addr_clk) begin
    push_addr <= {index[1:0], tail_list[index]};
  end

  assign table_we = state == PUSH;
  assign table_addr = (state == PUSH) ? push_addr : acc_addr[7:0];

  always_comb begin
    for (int c = 0; c < 8; c++) begin
      push[c] = (state == PUSH) & ~acc_abort & table_grant[table_index] & index_hot[c];
    end
  end

  // Frame file port
  assign frame_index = acc_addr[3:0];
  assign frame_we = (state == FRAME) & ~acc_abort;

  // Store reads wait until a posted write to the same store is done
  always_comb begin
    read_req = 6'd0;
    if (!acc_abort && state == STORE_READ && hit_store && !store_busy) begin
      read_req = store_hot;
    end
  end

  // Posted writes, a second write to a busy store is refused
  assign hold_load = (start_write & hit_store & ~store_busy) ? store_hot : 6'd0;

  for (genvar h = 0; h < 6; h++) begin : gen_hold
    logic [7:0]   addr_value;
    logic [127:0] data_value;

    clock_gate u_gate_hold (
      .clk     (clk),
      .en      (hold_load[h]),
      .test_en (scan_en),
      .gclk    (hold_clk[h])
    );

    always_ff @(posedge hold_clk[h]) begin
      addr_value <= acc_addr[7:0];
      data_value <= acc_wdata;
    end

    assign hold_addr[h] = addr_value;
    assign hold_data[h] = data_value;
  end

  assign hold_done = hold_valid & {weight_grant, env_grant};

  always_ff @(posedge clk) begin
    if (rst) begin
      hold_valid <= 6'd0;
    end else begin
      hold_valid <= (hold_valid & ~hold_done) | hold_load;
    end
  end

  // Store ports
  always_comb begin
    for (int j = 0; j < 4; j++) begin
      env_req[j] = hold_valid[j] | read_req[j];
      env_we[j] = hold_valid[j];
      env_addr[j] = hold_valid[j] ? hold_addr[j] : acc_addr[7:0];
      env_wdata[j] = hold_data[j];
    end
    for (int f = 0; f < 2; f++) begin
      weight_req[f] = hold_valid[4 + f] | read_req[4 + f];
      weight_we[f] = hold_valid[4 + f];
      weight_addr[f] = hold_valid[4 + f] ? hold_addr[4 + f] : acc_addr[7:0];
      weight_wdata[f] = hold_data[4 + f];
    end
  end

  // Refused store writes, saturating
  assign refused_count = start_write & hit_store & store_busy & (refused != 16'hffff);

  clock_gate u_gate_refused (
    .clk     (clk),
    .en      (refused_count | rst),
    .test_en (scan_en),
    .gclk    (refused_clk)
  );

  always_ff @(posedge refused_clk) begin
    if (rst) begin
      refused <= 16'd0;
    end else begin
      refused <= refused + 16'd1;
    end
  end

  // Overflow flags, a refused push wins over the clear
  always_ff @(posedge clk) begin
    if (rst) begin
      overflow <= 8'd0;
    end else begin
      for (int c = 0; c < 8; c++) begin
        if (start_write && hit_push && queue_full && index_hot[c]) begin
          overflow[c] <= 1'b1;
        end else if (start_write && hit_channel && index_hot[c] && acc_wdata[9]) begin
          overflow[c] <= 1'b0;
        end
      end
    end
  end

  // Read data, taken by the crossing in the cycle of acc_done
  logic [127:0] register_rdata;
  logic [127:0] store_rdata;

  always_comb begin
    register_rdata = 128'd0;
    if (hit_id) begin
      register_rdata[35:0] = {4'(NUM_LANES), IDENTIFIER};
    end
    if (hit_timer) begin
      register_rdata[47:0] = timer;
    end
    if (hit_preset) begin
      register_rdata[47:0] = preset;
    end
    if (hit_status) begin
      register_rdata[5:0] = {window_open, strobe_phase, sync_ignored, run};
    end
    if (hit_refused) begin
      register_rdata[15:0] = refused;
    end
    if (hit_threshold) begin
      register_rdata[39:0] = threshold_list[index];
    end
    if (hit_sum) begin
      register_rdata[42:0] = sum_list[index];
    end
    if (hit_select) begin
      register_rdata[3:0] = select_list[index];
    end
    if (hit_channel) begin
      register_rdata[11:0] = channel_list[index];
    end
    if (hit_frame) begin
      register_rdata[47:0] = frame_rdata;
    end
  end

  // The store and table data arrive last, so each is ORed in under a one-hot
  // select taken with the address. The address decodes are exclusive, so
  // the OR gives the same data as a select.
  always_comb begin
    store_rdata = 128'd0;
    for (int j = 0; j < 4; j++) begin
      store_rdata = store_rdata | ({128{env_read_hot[j]}} & env_list[j]);
    end
    for (int f = 0; f < 2; f++) begin
      store_rdata = store_rdata | ({128{weight_read_hot[f]}} & weight_list[f]);
      store_rdata[63:0] = store_rdata[63:0] | ({64{table_read_hot[f]}} & table_list[f]);
    end
  end

  assign acc_rdata = register_rdata | store_rdata;

endmodule
