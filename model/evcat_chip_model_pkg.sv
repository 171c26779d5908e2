// Reference model of the chip top: quadrant offset, tracker, records, packets and registers.
package evcat_chip_model_pkg;

  import evcat_model_pkg::*;

  // Chip register addresses
  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_CONTROL = 16'h0001;
  localparam logic [15:0] ADDR_TRACK_RADIUS = 16'h0002;
  localparam logic [15:0] ADDR_SCRATCH = 16'h0008;
  localparam logic [15:0] ADDR_EVENTS = 16'h0010;
  localparam logic [15:0] ADDR_CORNERS = 16'h0014;
  localparam logic [15:0] ADDR_DROPPED_RECORDS = 16'h0018;
  localparam logic [15:0] ADDR_RECORDS_SENT = 16'h0019;
  localparam logic [15:0] ADDR_MALFORMED = 16'h0020;
  localparam logic [15:0] ADDR_PARTITION = 16'h0100;
  localparam logic [15:0] ADDR_ALL_PARTITIONS = 16'h0140;

  // Reset values
  localparam logic [31:0] CHIP_ID = 32'h45564341;
  localparam int TRACK_RADIUS_RESET = 8;

  // Malformed packet causes
  localparam int CAUSE_HEADER = 0;
  localparam int CAUSE_TYPE = 1;
  localparam int CAUSE_LENGTH = 2;
  localparam int CAUSE_FRAME = 3;
  localparam int CAUSE_CHECK = 4;
  localparam int CAUSE_SEQUENCE = 5;
  localparam int CAUSE_OVERRUN = 6;
  localparam int CAUSES = 7;
  localparam int PACKET_GOOD = -1;
  localparam int PACKET_BREAK = -2;

  // Packet constants
  localparam logic [7:0] PACKET_HEADER = 8'hA5;
  localparam logic [7:0] TYPE_WRITE = 8'h01;
  localparam logic [7:0] TYPE_READ = 8'h02;
  localparam int MAX_NIBBLES = 64;
  localparam int MAX_WORDS = 6;
  localparam int BREAK_CYCLES = 256;

  // Record kinds
  localparam logic [1:0] RECORD_CORNER = 2'b01;
  localparam logic [1:0] RECORD_REPLY = 2'b10;

  localparam int TRACKS = 64;

  typedef logic [3:0] nibble_queue_t[$];

  // Quadrant offset
  function automatic int sensor_column(int partition, int x);
    return x + 64 * (partition % 2);
  endfunction

  function automatic int sensor_row(int partition, int y);
    return y + 64 * (partition / 2);
  endfunction

  function automatic int partition_of(int column, int row);
    return (column / 64) + 2 * (row / 64);
  endfunction

  // Corner as the tracker sees it, in sensor coordinates
  typedef struct {
    int x;
    int y;
    int t;
    bit polarity;
    int flow_x;
    int flow_y;
  } corner_t;

  typedef struct {
    logic [1:0] kind;
    int track;
    int x;
    int y;
    int t;
    bit polarity;
    int flow_x;
    int flow_y;
    logic [15:0] address;
    logic [31:0] data;
    logic [13:0] pad;
  } record_t;

  function automatic int signed13(logic [12:0] value);
    return int'($signed(value));
  endfunction

  // Record packing
  function automatic logic [63:0] pack_corner(int track, int x, int y, int t, bit polarity, int flow_x, int flow_y);
    logic [63:0] word;
    word[63:62] = RECORD_CORNER;
    word[61:56] = track[5:0];
    word[55:49] = x[6:0];
    word[48:42] = y[6:0];
    word[41:27] = t[14:0];
    word[26] = polarity;
    word[25:13] = flow_x[12:0];
    word[12:0] = flow_y[12:0];
    return word;
  endfunction

  function automatic logic [63:0] pack_reply(logic [15:0] address, logic [31:0] data);
    return {RECORD_REPLY, 14'd0, address, data};
  endfunction

  function automatic record_t unpack_record(logic [63:0] word);
    record_t record;
    record.kind = word[63:62];
    record.track = int'(word[61:56]);
    record.x = int'(word[55:49]);
    record.y = int'(word[48:42]);
    record.t = int'(word[41:27]);
    record.polarity = word[26];
    record.flow_x = signed13(word[25:13]);
    record.flow_y = signed13(word[12:0]);
    record.pad = word[61:48];
    record.address = word[47:32];
    record.data = word[31:0];
    return record;
  endfunction

  // A record decodes when its kind is known and a reply's unused bits are 0
  function automatic bit record_decodes(logic [63:0] word);
    if ($isunknown(word))
      return 0;
    if (word[63:62] == RECORD_CORNER)
      return 1;
    if (word[63:62] == RECORD_REPLY)
      return word[61:48] == 14'd0;
    return 0;
  endfunction

  function automatic string record_text(logic [63:0] word);
    record_t record;
    record = unpack_record(word);
    if (record.kind == RECORD_CORNER)
      return $sformatf("corner track %0d (%0d, %0d) t %0d pol %0d flow (%0d, %0d)", record.track, record.x,
                       record.y, record.t, record.polarity, record.flow_x, record.flow_y);
    if (record.kind == RECORD_REPLY)
      return $sformatf("reply 0x%04h = 0x%08h", record.address, record.data);
    return $sformatf("undecodable 0x%016h", word);
  endfunction

  // CRC-16, polynomial 0x1021, four bits at a time, most significant bit first
  function automatic logic [15:0] crc16_nibble(logic [15:0] crc, logic [3:0] nibble);
    for (int bit_index = 3; bit_index >= 0; bit_index--) begin
      logic feedback;
      feedback = crc[15] ^ nibble[bit_index];
      crc = {crc[14:0], 1'b0};
      if (feedback)
        crc = crc ^ 16'h1021;
    end
    return crc;
  endfunction

  function automatic logic [15:0] crc16(nibble_queue_t nibbles, int count);
    logic [15:0] crc;
    crc = 16'hFFFF;
    for (int i = 0; i < count; i++)
      crc = crc16_nibble(crc, nibbles[i]);
    return crc;
  endfunction

  function automatic void push_field(ref nibble_queue_t nibbles, input logic [31:0] value, input int count);
    for (int i = count - 1; i >= 0; i--)
      nibbles.push_back(value[4 * i +: 4]);
  endfunction

  // Configuration packet with a way to spoil each field
  class evcat_packet;
    logic [7:0] header;
    logic [7:0] length;
    logic [7:0] sequence_number;
    logic [7:0] kind;
    logic [15:0] address;
    logic [31:0] data[$];
    logic [15:0] check_flip;
    int frame_nibbles;
    bit length_given;

    function new();
      header = PACKET_HEADER;
      kind = TYPE_READ;
      sequence_number = 0;
      address = 0;
      check_flip = 0;
      frame_nibbles = -1;
      length_given = 0;
    endfunction

    function void set_length(int nibbles);
      length = nibbles[7:0];
      length_given = 1;
    endfunction

    function int natural_length();
      return 16 + 8 * data.size();
    endfunction

    // Nibbles as sent: the check covers the fields as built, then frame_nibbles cuts or pads the frame
    function nibble_queue_t nibbles();
      nibble_queue_t result;
      logic [15:0] check;
      if (!length_given)
        length = natural_length();
      push_field(result, header, 2);
      push_field(result, length, 2);
      push_field(result, sequence_number, 2);
      push_field(result, kind, 2);
      push_field(result, address, 4);
      foreach (data[i])
        push_field(result, data[i], 8);
      check = crc16(result, result.size()) ^ check_flip;
      push_field(result, check, 4);
      if (frame_nibbles >= 0) begin
        while (result.size() > frame_nibbles)
          void'(result.pop_back());
        while (result.size() < frame_nibbles)
          result.push_back(4'(result.size() * 7 + 3));
      end
      return result;
    endfunction
  endclass

  function automatic evcat_packet read_packet(logic [7:0] sequence_number, logic [15:0] address);
    evcat_packet packet = new();
    packet.kind = TYPE_READ;
    packet.sequence_number = sequence_number;
    packet.address = address;
    return packet;
  endfunction

  function automatic evcat_packet write_packet(logic [7:0] sequence_number, logic [15:0] address,
                                               logic [31:0] data[$]);
    evcat_packet packet = new();
    packet.kind = TYPE_WRITE;
    packet.sequence_number = sequence_number;
    packet.address = address;
    packet.data = data;
    return packet;
  endfunction

  // Tracker
  class evcat_tracker;
    bit valid[TRACKS];
    int x[TRACKS];
    int y[TRACKS];
    int flow_x[TRACKS];
    int flow_y[TRACKS];
    int pointer;
    int replacements;
    int match_count;
    int ties;

    function new();
      reset();
    endfunction

    function void reset();
      foreach (valid[i]) begin
        valid[i] = 0;
        x[i] = 0;
        y[i] = 0;
        flow_x[i] = 0;
        flow_y[i] = 0;
      end
      pointer = 0;
      replacements = 0;
      match_count = 0;
      ties = 0;
    endfunction

    // Mean of two 13-bit flows: 14-bit sum, arithmetic shift right by one
    static function int average(int old_flow, int new_flow);
      logic signed [13:0] sum;
      sum = 14'(old_flow) + 14'(new_flow);
      return int'(sum >>> 1);
    endfunction

    function int used();
      int count = 0;
      foreach (valid[i])
        count += valid[i];
      return count;
    endfunction

    // Returns the track number; the track's new flow is then in flow_x and flow_y
    function int update(corner_t corner, int radius);
      int best = -1;
      int best_distance = 0;
      int free_track = -1;
      bit tie = 0;
      for (int i = 0; i < TRACKS; i++) begin
        int distance;
        if (!valid[i]) begin
          if (free_track < 0)
            free_track = i;
          continue;
        end
        distance = ((x[i] > corner.x) ? x[i] - corner.x : corner.x - x[i])
                 + ((y[i] > corner.y) ? y[i] - corner.y : corner.y - y[i]);
        if (distance <= radius && best >= 0 && distance == best_distance)
          tie = 1;
        if (distance <= radius && (best < 0 || distance < best_distance)) begin
          best = i;
          best_distance = distance;
          tie = 0;
        end
      end
      if (best >= 0) begin
        ties += tie;
        x[best] = corner.x;
        y[best] = corner.y;
        flow_x[best] = average(flow_x[best], corner.flow_x);
        flow_y[best] = average(flow_y[best], corner.flow_y);
        match_count++;
        return best;
      end
      if (free_track < 0) begin
        free_track = pointer;
        pointer = (pointer + 1) % TRACKS;
        replacements++;
      end
      valid[free_track] = 1;
      x[free_track] = corner.x;
      y[free_track] = corner.y;
      flow_x[free_track] = corner.flow_x;
      flow_y[free_track] = corner.flow_y;
      return free_track;
    endfunction

    function logic [63:0] record(corner_t corner, int radius);
      int track;
      track = update(corner, radius);
      return pack_corner(track, corner.x, corner.y, corner.t, corner.polarity, flow_x[track], flow_y[track]);
    endfunction
  endclass

  // Return-lane receiver: outcome of one frame, in the order of priority of the causes
  class evcat_receiver;
    logic [7:0] expected_sequence;

    function new();
      expected_sequence = 0;
    endfunction

    function void reset();
      expected_sequence = 0;
    endfunction

    static function int field(nibble_queue_t nibbles, int first, int count);
      int value = 0;
      for (int i = first; i < first + count; i++)
        value = (value << 4) | ((i < nibbles.size()) ? int'(nibbles[i]) : 0);
      return value;
    endfunction

    // Classifies a frame and advances the expected number as the receiver does
    function int classify(nibble_queue_t nibbles);
      int count;
      int length;
      int kind;
      count = nibbles.size();
      if (count >= BREAK_CYCLES) begin
        expected_sequence = 0;
        return PACKET_BREAK;
      end
      if (count < 2 || field(nibbles, 0, 2) != PACKET_HEADER)
        return CAUSE_HEADER;
      kind = field(nibbles, 6, 2);
      if (count < 8 || (kind != TYPE_WRITE && kind != TYPE_READ))
        return CAUSE_TYPE;
      length = field(nibbles, 2, 2);
      if (length < 16 || length > MAX_NIBBLES)
        return CAUSE_LENGTH;
      if (kind == TYPE_READ && length != 16)
        return CAUSE_LENGTH;
      if (kind == TYPE_WRITE && (length < 24 || (length - 16) % 8 != 0))
        return CAUSE_LENGTH;
      if (count != length)
        return CAUSE_FRAME;
      if (crc16(nibbles, length - 4) != field(nibbles, length - 4, 4))
        return CAUSE_CHECK;
      if (field(nibbles, 4, 2) != expected_sequence) begin
        expected_sequence = 8'(field(nibbles, 4, 2) + 1);
        return CAUSE_SEQUENCE;
      end
      expected_sequence = expected_sequence + 1;
      return PACKET_GOOD;
    endfunction
  endclass

  // Chip registers as the host sees them; partition registers are kept per partition
  class evcat_chip_registers;
    logic [31:0] control;
    logic [31:0] track_radius;
    logic [31:0] scratch[8];
    logic [31:0] events[4];
    logic [31:0] corners[4];
    logic [31:0] dropped_records;
    logic [31:0] records_sent;
    logic [7:0] malformed[CAUSES];
    logic [31:0] lane_control[4];
    logic [31:0] age_limit[4];
    logic [31:0] fresh_window[4];
    logic [31:0] status[4];
    logic [31:0] dropped_words[4];
    logic [31:0] gap_words[4];

    function new();
      reset();
    endfunction

    function void reset();
      control = 0;
      track_radius = TRACK_RADIUS_RESET;
      foreach (scratch[i])
        scratch[i] = 0;
      foreach (events[n]) begin
        events[n] = 0;
        corners[n] = 0;
        lane_control[n] = 0;
        age_limit[n] = AGE_LIMIT_RESET;
        fresh_window[n] = FRESH_WINDOW_RESET;
        status[n] = 0;
        dropped_words[n] = 0;
        gap_words[n] = 0;
      end
      dropped_records = 0;
      records_sent = 0;
      foreach (malformed[c])
        malformed[c] = 0;
    endfunction

    function void count_malformed(int cause);
      malformed[cause] = malformed[cause] + 1;
    endfunction

    // Partition registers take the low 16 bits of the host's data
    function void write_partition(int partition, int offset, logic [31:0] data);
      case (offset)
        REG_LANE_CONTROL: lane_control[partition] = {31'd0, data[0]};
        REG_AGE_LIMIT: age_limit[partition] = {18'd0, data[13:0]};
        REG_FRESH_WINDOW: fresh_window[partition] = {18'd0, data[13:0]};
        default: ;
      endcase
    endfunction

    function void write(logic [15:0] address, logic [31:0] data);
      if (address == ADDR_CONTROL)
        control = {31'd0, data[0]};
      else if (address == ADDR_TRACK_RADIUS)
        track_radius = {25'd0, data[6:0]};
      else if (address >= ADDR_SCRATCH && address < ADDR_SCRATCH + 8)
        scratch[address - ADDR_SCRATCH] = data;
      else if (address >= ADDR_PARTITION && address < ADDR_PARTITION + 64)
        write_partition((address - ADDR_PARTITION) / 16, (address - ADDR_PARTITION) % 16, data);
      else if (address >= ADDR_ALL_PARTITIONS && address < ADDR_ALL_PARTITIONS + 16)
        for (int n = 0; n < 4; n++)
          write_partition(n, address - ADDR_ALL_PARTITIONS, data);
    endfunction

    function logic [31:0] read_partition(int partition, int offset);
      case (offset)
        REG_LANE_CONTROL: return lane_control[partition];
        REG_AGE_LIMIT: return age_limit[partition];
        REG_FRESH_WINDOW: return fresh_window[partition];
        REG_STATUS: return status[partition];
        REG_DROPPED_WORDS: return dropped_words[partition];
        REG_GAP_WORDS: return gap_words[partition];
        default: return 0;
      endcase
    endfunction

    function logic [31:0] read(logic [15:0] address);
      if (address == ADDR_ID)
        return CHIP_ID;
      if (address == ADDR_CONTROL)
        return control;
      if (address == ADDR_TRACK_RADIUS)
        return track_radius;
      if (address >= ADDR_SCRATCH && address < ADDR_SCRATCH + 8)
        return scratch[address - ADDR_SCRATCH];
      if (address >= ADDR_EVENTS && address < ADDR_EVENTS + 4)
        return events[address - ADDR_EVENTS];
      if (address >= ADDR_CORNERS && address < ADDR_CORNERS + 4)
        return corners[address - ADDR_CORNERS];
      if (address == ADDR_DROPPED_RECORDS)
        return dropped_records;
      if (address == ADDR_RECORDS_SENT)
        return records_sent;
      if (address >= ADDR_MALFORMED && address < ADDR_MALFORMED + CAUSES)
        return {24'd0, malformed[address - ADDR_MALFORMED]};
      if (address >= ADDR_PARTITION && address < ADDR_PARTITION + 64)
        return read_partition((address - ADDR_PARTITION) / 16, (address - ADDR_PARTITION) % 16);
      return 0;
    endfunction
  endclass

endpackage
