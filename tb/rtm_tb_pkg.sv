// Bombazine-RTM testbench definitions

package rtm_tb_pkg;

  import rtm_pkg::*;

  // The partition's deskew depth is not visible at the ports, so the bench assumes it.
  // Delays of up to DESKEW_DEPTH - 1 cycles after the first edges are within range.
  localparam int DESKEW_DEPTH = 2;

  // bench sizes
  localparam int PRBS_WORDS = 512;
  localparam int ROUND_CYCLES = 968;
  localparam int START_STEP = 256;
  localparam int PRBS_STEP = 273;
  localparam int GAP_STEP = 785;
  localparam int MAP_STEP = 801;
  localparam int QUEUE_ENTRIES = 128;
  localparam int RX_BUFFER_ENTRIES = 64;
  localparam int FIFO_ENTRIES = 8;
  localparam int TX_LATENCY_LIMIT = 6;
  localparam int RX_LATENCY_LIMIT = 16;
  localparam int WAKE_LIMIT = 8;
  localparam int ALIGN_TIMEOUT = 4096;
  localparam int SLEEP_TIMEOUT = 1024;
  localparam int WAKE_ARM_CYCLES = 64;
  localparam int FLUSH_FLITS = 16;

  // partner link states
  localparam int LINK_RESET = 0;
  localparam int LINK_CHANNEL_RESET = 1;
  localparam int LINK_TRAINING = 2;
  localparam int LINK_ALIGNING = 3;
  localparam int LINK_UP = 4;

  // partner clock control states
  localparam int SLEEP_NONE = 0;
  localparam int SLEEP_REQUEST = 1;
  localparam int SLEEP_RESPOND = 2;
  localparam int SLEEP_ARM_WAIT = 3;
  localparam int SLEEP_FLUSH = 4;
  localparam int SLEEP_GATING = 5;
  localparam int SLEEP_ASLEEP = 6;
  localparam int SLEEP_WAKING = 7;

  // register offsets
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_IDLE_CYCLES = 12'h008;
  localparam logic [11:0] REG_STATUS = 12'h00C;
  localparam logic [11:0] REG_IRQ_STATUS = 12'h010;
  localparam logic [11:0] REG_IRQ_ENABLE = 12'h014;
  localparam logic [11:0] REG_CRC_ERRORS = 12'h018;
  localparam logic [11:0] REG_REWINDS = 12'h01C;
  localparam logic [11:0] REG_WAKE_LOG = 12'h020;
  localparam logic [11:0] REG_MAP_INDEX = 12'h030;
  localparam logic [11:0] REG_MAP_DATA = 12'h034;
  localparam logic [11:0] REG_MASK_DATA = 12'h038;
  localparam logic [11:0] REG_COUNT_INDEX = 12'h040;
  localparam logic [11:0] REG_COUNT_DATA = 12'h044;
  localparam logic [31:0] ID_VALUE = 32'h52544D01;

  // CTRL bits and IRQ bits
  localparam logic [31:0] CTRL_LINK_ENABLE = 32'h1;
  localparam logic [31:0] CTRL_SLEEP_ENABLE = 32'h2;
  localparam logic [31:0] CTRL_RETRAIN = 32'h4;
  localparam logic [31:0] CTRL_WAKE = 32'h8;
  localparam int IRQ_LINK_DOWN = 0;
  localparam int IRQ_CHANNEL_FAILED = 1;
  localparam int IRQ_FIFO_ERROR = 2;
  localparam int IRQ_LINK_UP = 3;

  // payload tag
  localparam logic [14:0] TAG_MARK = 15'h5A3C;

  // shared failure and progress reporting
  // $finish lets the calling process run on until it waits, so a run that has failed must
  // not go on to print its pass line.
  bit run_failed = 0;

  function automatic void fail(string message);
    real now_ns;
    now_ns = $realtime;
    run_failed = 1;
    $display("ERROR at %0.3f ns: %s", now_ns, message);
    $display("BENCH FAIL");
    $finish;
  endfunction

  function automatic void note(string message);
    real now_ns;
    now_ns = $realtime;
    $display("[%0.1f ns] %s", now_ns, message);
  endfunction

  // mix a word for payload fill
  function automatic logic [31:0] mix32(logic [31:0] value);
    value = value ^ (value >> 16);
    value = value * 32'h7feb352d;
    value = value ^ (value >> 15);
    value = value * 32'h846ca68b;
    value = value ^ (value >> 16);
    return value;
  endfunction

  // Indices of the partner's payloads that a run gives the SLEEP_DONE marker as well
  bit sleep_done_payload [int];

  // Every eighth flit or so copies a control marker into all four slices, so that
  // decoders that skip the CRC are exercised with data that looks like a message.
  function automatic logic [479:0] make_payload(int direction, int index);
    logic [479:0] payload;
    logic [7:0] code;

    for (int word = 0; word < 15; word++) begin
      payload[32*word+:32] = mix32(index * 32'h9e3779b9 ^ (word << 20) ^ (direction << 31) ^ 32'h1234567);
    end

    case (index % 16)
      3, 10: code = MSG_SLEEP_DONE;
      6: code = MSG_ALIGN;
      13: code = MSG_IDLE;
      default: code = 8'h00;
    endcase
    if (direction == 1 && sleep_done_payload.exists(index)) begin
      code = MSG_SLEEP_DONE;
    end
    if (code != 8'h00) begin
      for (int slice = 0; slice < 4; slice++) begin
        payload[128*slice+:32] = {(code == MSG_ALIGN) ? index[7:0] : 8'h00, code, CTRL_MAGIC};
      end
    end
    if (index % 16 == 9) begin
      payload = '0;
    end
    if (index % 16 == 14) begin
      payload = '1;
    end

    payload[95:64] = index;
    payload[96] = direction[0];
    payload[111:97] = TAG_MARK;
    return payload;
  endfunction

  function automatic int payload_index(logic [479:0] payload);
    return int'(payload[95:64]);
  endfunction

  function automatic bit payload_tagged(logic [479:0] payload, int direction);
    return payload[111:97] == TAG_MARK && payload[96] == direction[0];
  endfunction

  // flit builders
  function automatic logic [511:0] seal(logic [511:0] flit);
    flit[511:496] = crc16_flit(flit[495:0]);
    return flit;
  endfunction

  function automatic logic [511:0] data_flit(logic [479:0] payload, logic [6:0] number, logic [7:0] ack);
    logic [511:0] flit;
    flit[479:0] = payload;
    flit[487:480] = {1'b1, number};
    flit[495:488] = ack;
    flit[511:496] = '0;
    return seal(flit);
  endfunction

  function automatic logic [511:0] control_flit(logic [7:0] code, logic [7:0] count, logic [31:0] fields,
                                                logic [6:0] next_number, logic [7:0] ack);
    logic [511:0] flit;
    flit = '0;
    for (int slice = 0; slice < 4; slice++) begin
      flit[128*slice+:32] = {count, code, CTRL_MAGIC};
    end
    flit[63:32] = fields;
    flit[487:480] = {1'b0, next_number};
    flit[495:488] = ack;
    return seal(flit);
  endfunction

  function automatic bit crc_good(logic [511:0] flit);
    return crc16_flit(flit[495:0]) == flit[511:496];
  endfunction

  function automatic bit is_data(logic [511:0] flit);
    return flit[487];
  endfunction

  function automatic logic [7:0] control_code(logic [511:0] flit);
    return flit[23:16];
  endfunction

  // slice marker test, as the CRC-free decoders see it
  function automatic bit slice_has_message(logic [127:0] slice, logic [7:0] code);
    return slice[15:0] == CTRL_MAGIC && slice[23:16] == code;
  endfunction

  // ALIGN fields in slice 0 bits [63:32]
  function automatic logic [31:0] align_fields(bit aligned, bit fresh, bit renumbered, logic [6:0] expected,
                                               logic [6:0] oldest, logic [6:0] next_new);
    logic [31:0] fields;
    fields = '0;
    fields[0] = aligned;
    fields[1] = fresh;
    fields[2] = renumbered;
    fields[14:8] = expected;
    fields[22:16] = oldest;
    fields[30:24] = next_new;
    return fields;
  endfunction

  // Lane map shift. A bad wire carries the bit of the good wire above it, and a
  // wire past the last data bit carries 0.
  function automatic logic [135:0] lane_shift(logic [127:0] data, logic [135:0] bad);
    logic [135:0] wires;
    int below;
    below = 0;
    for (int wire_index = 0; wire_index < WIRES; wire_index++) begin
      wires[wire_index] = (wire_index - below < SLICE_BITS) ? data[wire_index-below] : 1'b0;
      if (bad[wire_index]) begin
        below++;
      end
    end
    return wires;
  endfunction

  function automatic logic [127:0] lane_unshift(logic [135:0] wires, logic [135:0] bad);
    logic [127:0] data;
    int bit_index;
    data = '0;
    bit_index = 0;
    for (int wire_index = 0; wire_index < WIRES; wire_index++) begin
      if (!bad[wire_index] && bit_index < SLICE_BITS) begin
        data[bit_index] = wires[wire_index];
        bit_index++;
      end
    end
    return data;
  endfunction

  function automatic int count_ones(logic [135:0] value);
    int ones;
    ones = 0;
    for (int wire_index = 0; wire_index < WIRES; wire_index++) begin
      ones += int'(value[wire_index]);
    end
    return ones;
  endfunction

  // PRBS-31 gives 136 bits a cycle. b[0..30] are ones, then b[k] = b[k-31] ^ b[k-28].
  // A cycle's word follows from the last 31 bits before it. The seed stands for
  // b[-31..-1], chosen so that the recurrence itself yields the 31 leading ones.
  function automatic logic [30:0] prbs_seed();
    logic [30:0] seed;
    seed[30:28] = 3'b000;
    for (int k = 27; k >= 0; k--) begin
      seed[k] = !seed[k+3];
    end
    return seed;
  endfunction

  localparam logic [30:0] PRBS_SEED = prbs_seed();

  function automatic logic [135:0] prbs_word(logic [30:0] previous);
    logic [166:0] bits;
    bits[30:0] = previous;
    for (int index = 31; index < 167; index++) begin
      bits[index] = bits[index-31] ^ bits[index-28];
    end
    return bits[166:31];
  endfunction

  // Broadcast bit of a training round at a position outside the PRBS step.
  // The lane map step is 12 ones, a zero, valid, have_yours, 136 mask bits and
  // 16 zeros.
  function automatic logic round_bit(int position, logic valid, logic have_yours, logic [135:0] mask);
    int map_cycle;
    if (position < START_STEP) begin
      return position % 16 == 0;
    end
    if (position < PRBS_STEP) begin
      return position < PRBS_STEP - 1;
    end
    if (position < MAP_STEP) begin
      return 1'b0;
    end
    map_cycle = position - MAP_STEP;
    if (map_cycle < 12) begin
      return 1'b1;
    end
    if (map_cycle == 12) begin
      return 1'b0;
    end
    if (map_cycle == 13) begin
      return valid;
    end
    if (map_cycle == 14) begin
      return have_yours;
    end
    if (map_cycle < 15 + WIRES) begin
      return mask[map_cycle-15];
    end
    return 1'b0;
  endfunction

  // sequence arithmetic modulo 128
  function automatic logic [6:0] seq7(int value);
    return value[6:0];
  endfunction

  // Place a 7-bit report in [low, low + span] and return the distance from low,
  // or -1 when it lies outside.
  function automatic int seq_offset(logic [6:0] report, int low, int span);
    int offset;
    offset = int'(7'(report - low[6:0]));
    return (offset <= span) ? offset : -1;
  endfunction

endpackage
