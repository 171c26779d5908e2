// Reference model of one EVCAT partition: sensor word decoding and the time surface
package evcat_model_pkg;

  // Sensor word types
  localparam logic [3:0] WORD_ROW    = 4'h0;
  localparam logic [3:0] WORD_SINGLE = 4'h2;
  localparam logic [3:0] WORD_BASE   = 4'h3;
  localparam logic [3:0] WORD_VECTOR = 4'h4;
  localparam logic [3:0] WORD_TIME   = 4'h6;
  localparam logic [3:0] WORD_GAP    = 4'hE;

  // Quadrant, time and result ranges
  localparam int QUADRANT_SIZE = 64;
  localparam int TIME_WRAP     = 32768;
  localparam int TIME_LOW_WRAP = 4096;
  localparam int FLOW_MIN      = -4096;
  localparam int FLOW_MAX      = 4095;

  // Partition registers
  localparam int REG_LANE_CONTROL  = 0;
  localparam int REG_AGE_LIMIT     = 1;
  localparam int REG_FRESH_WINDOW  = 2;
  localparam int REG_STATUS        = 3;
  localparam int REG_DROPPED_WORDS = 4;
  localparam int REG_GAP_WORDS     = 5;

  localparam int AGE_LIMIT_RESET    = 12000;
  localparam int FRESH_WINDOW_RESET = 1000;

  // Circles, from the top and clockwise
  localparam int CIRCLE3_SIZE = 16;
  localparam int CIRCLE4_SIZE = 20;
  localparam int CIRCLE3_DX [CIRCLE3_SIZE] = '{0, 1, 2, 3, 3, 3, 2, 1, 0, -1, -2, -3, -3, -3, -2, -1};
  localparam int CIRCLE3_DY [CIRCLE3_SIZE] = '{-3, -3, -2, -1, 0, 1, 2, 3, 3, 3, 2, 1, 0, -1, -2, -3};
  localparam int CIRCLE4_DX [CIRCLE4_SIZE] = '{0, 1, 2, 3, 4, 4, 4, 3, 2, 1, 0, -1, -2, -3, -4, -4, -4, -3, -2, -1};
  localparam int CIRCLE4_DY [CIRCLE4_SIZE] = '{-4, -4, -3, -2, -1, 0, 1, 2, 3, 4, 4, 4, 3, 2, 1, 0, -1, -2, -3, -4};

  typedef struct {
    int     x;
    int     y;
    int     t;
    bit     polarity;
    longint true_time;
    int     word_index;
  } sensor_event_t;

  typedef struct {
    bit corner;
    int flow_x;
    int flow_y;
  } event_result_t;

  // Word builders
  function automatic logic [15:0] row_word(int y);
    return {WORD_ROW, 6'd0, 6'(y)};
  endfunction

  function automatic logic [15:0] single_word(int x, bit polarity);
    return {WORD_SINGLE, polarity, 5'd0, 6'(x)};
  endfunction

  function automatic logic [15:0] base_word(int base, bit polarity);
    return {WORD_BASE, polarity, 5'd0, 6'(base)};
  endfunction

  function automatic logic [15:0] vector_word(logic [11:0] mask);
    return {WORD_VECTOR, mask};
  endfunction

  function automatic logic [15:0] time_word(longint true_time);
    return {WORD_TIME, 12'(true_time % TIME_LOW_WRAP)};
  endfunction

  function automatic logic [15:0] gap_word();
    return {WORD_GAP, 12'd0};
  endfunction

  function automatic string event_text(sensor_event_t e);
    return $sformatf("(%0d,%0d) t=%0d pol=%0d word %0d", e.x, e.y, e.t, e.polarity, e.word_index);
  endfunction

  function automatic string result_text(event_result_t r);
    return $sformatf("corner=%0d flow=(%0d,%0d)", r.corner, r.flow_x, r.flow_y);
  endfunction

  // Word stream to events
  class evcat_decoder;
    bit     row_valid;
    bit     time_valid;
    bit     base_valid;
    bit     time_known;
    int     row;
    int     base;
    bit     base_polarity;
    int     time_low;
    longint epoch;
    int     word_count;
    sensor_event_t events[$];

    function new();
      word_count = 0;
      reset();
    endfunction

    // Lane reset or rst_n: the decoder forgets everything but keeps counting words
    function void reset();
      row_valid = 0;
      time_valid = 0;
      base_valid = 0;
      time_known = 0;
      row = 0;
      base = 0;
      base_polarity = 0;
      time_low = 0;
      epoch = 0;
    endfunction

    function longint current_time();
      return epoch * TIME_LOW_WRAP + longint'(time_low);
    endfunction

    function void make_event(int x, bit polarity);
      sensor_event_t e;
      if (x >= QUADRANT_SIZE)
        return;
      e.x = x;
      e.y = row;
      e.true_time = current_time();
      e.t = int'(e.true_time % longint'(TIME_WRAP));
      e.polarity = polarity;
      e.word_index = word_count;
      events.push_back(e);
    endfunction

    // Returns the number of events that the word made
    function int decode(logic [15:0] word);
      int earlier;
      logic [11:0] payload;
      earlier = events.size();
      payload = word[11:0];

      case (word[15:12])
        WORD_ROW: begin
          row = int'(payload[5:0]);
          row_valid = 1;
        end

        WORD_SINGLE: begin
          if (row_valid && time_valid)
            make_event(int'(payload[5:0]), payload[11]);
        end

        WORD_BASE: begin
          base = int'(payload[5:0]);
          base_polarity = payload[11];
          base_valid = 1;
        end

        WORD_VECTOR: begin
          if (row_valid && time_valid && base_valid) begin
            for (int i = 0; i < 12; i++)
              if (payload[i])
                make_event(base + i, base_polarity);
            // The base keeps counting past the edge, so later vectors make no event until the next BASE.
            base += 12;
          end else begin
            base_valid = 0;
          end
        end

        WORD_TIME: begin
          if (time_known && int'(payload) < time_low)
            epoch++;
          else if (!time_known)
            epoch = 0;
          time_low = int'(payload);
          time_known = 1;
          time_valid = 1;
        end

        WORD_GAP: begin
          row_valid = 0;
          time_valid = 0;
          base_valid = 0;
        end

        default: ;
      endcase

      word_count++;
      return events.size() - earlier;
    endfunction
  endclass

  // Time surface and event arithmetic
  // Ages are taken on the unwrapped time, so a pixel that was never written or is
  // AGE_LIMIT old stays stale whatever the scrubber has done to its stored value.
  class evcat_surface;
    int     age_limit;
    int     fresh_window;
    bit     written [QUADRANT_SIZE][QUADRANT_SIZE];
    longint stamp   [QUADRANT_SIZE][QUADRANT_SIZE];

    function new();
      age_limit = AGE_LIMIT_RESET;
      fresh_window = FRESH_WINDOW_RESET;
      reset();
    endfunction

    // Every pixel stale, as after initialization
    function void reset();
      for (int x = 0; x < QUADRANT_SIZE; x++)
        for (int y = 0; y < QUADRANT_SIZE; y++) begin
          written[x][y] = 0;
          stamp[x][y] = 0;
        end
    endfunction

    function bit clipped(int x, int y);
      return x < 0 || y < 0 || x >= QUADRANT_SIZE || y >= QUADRANT_SIZE;
    endfunction

    function longint age(int x, int y, longint now);
      return now - stamp[x][y];
    endfunction

    function bit stale(int x, int y, longint now);
      return !written[x][y] || age(x, y, now) >= longint'(age_limit);
    endfunction

    function bit fresh(int x, int y, longint now);
      return !stale(x, y, now) && age(x, y, now) < longint'(fresh_window);
    endfunction

    // One contiguous run of fresh pixels, of legal length, with unclipped neighbours
    function bit arc_passes(bit fresh_pixel[], bit clipped_pixel[], int min_length, int max_length);
      int size;
      int runs;
      int length;
      int start;
      size = fresh_pixel.size();
      runs = 0;
      length = 0;
      start = 0;
      for (int i = 0; i < size; i++) begin
        if (fresh_pixel[i])
          length++;
        if (fresh_pixel[i] && !fresh_pixel[(i + size - 1) % size]) begin
          runs++;
          start = i;
        end
      end
      if (runs != 1 || length < min_length || length > max_length)
        return 0;
      return !clipped_pixel[(start + size - 1) % size] && !clipped_pixel[(start + length) % size];
    endfunction

    function bit circle_passes(sensor_event_t e, int radius);
      bit fresh_pixel[];
      bit clipped_pixel[];
      int size;
      int x;
      int y;
      size = (radius == 3) ? CIRCLE3_SIZE : CIRCLE4_SIZE;
      fresh_pixel = new[size];
      clipped_pixel = new[size];
      for (int i = 0; i < size; i++) begin
        x = e.x + ((radius == 3) ? CIRCLE3_DX[i] : CIRCLE4_DX[i]);
        y = e.y + ((radius == 3) ? CIRCLE3_DY[i] : CIRCLE4_DY[i]);
        clipped_pixel[i] = clipped(x, y);
        fresh_pixel[i] = !clipped_pixel[i] && fresh(x, y, e.true_time);
      end
      if (radius == 3)
        return arc_passes(fresh_pixel, clipped_pixel, 3, 6);
      return arc_passes(fresh_pixel, clipped_pixel, 4, 8);
    endfunction

    function int saturate(longint sum);
      if (sum > longint'(FLOW_MAX))
        return FLOW_MAX;
      if (sum < longint'(FLOW_MIN))
        return FLOW_MIN;
      return int'(sum);
    endfunction

    // Corner and flow on the surface as it stands, without writing
    function event_result_t evaluate(sensor_event_t e);
      event_result_t result;
      longint sum_x;
      longint sum_y;
      int x;
      int y;

      result.corner = circle_passes(e, 3) && circle_passes(e, 4);

      sum_x = 0;
      sum_y = 0;
      for (int dy = -2; dy <= 2; dy++)
        for (int dx = -2; dx <= 2; dx++) begin
          x = e.x + dx;
          y = e.y + dy;
          if ((dx == 0 && dy == 0) || clipped(x, y) || stale(x, y, e.true_time))
            continue;
          sum_x += dx * age(x, y, e.true_time);
          sum_y += dy * age(x, y, e.true_time);
        end
      result.flow_x = saturate(sum_x);
      result.flow_y = saturate(sum_y);
      return result;
    endfunction

    function void write(sensor_event_t e);
      written[e.x][e.y] = 1;
      stamp[e.x][e.y] = e.true_time;
    endfunction

    function event_result_t process(sensor_event_t e);
      event_result_t result;
      result = evaluate(e);
      write(e);
      return result;
    endfunction
  endclass

  // Whole partition with no dropped words: every event is admitted in order
  class evcat_partition;
    evcat_decoder  decoder;
    evcat_surface  surface;
    sensor_event_t events[$];
    event_result_t results[$];

    function new();
      decoder = new();
      surface = new();
    endfunction

    // Lane reset or rst_n
    function void reset();
      decoder.reset();
      surface.reset();
    endfunction

    function int push_word(logic [15:0] word);
      int made;
      made = decoder.decode(word);
      for (int i = decoder.events.size() - made; i < decoder.events.size(); i++) begin
        events.push_back(decoder.events[i]);
        results.push_back(surface.process(decoder.events[i]));
      end
      return made;
    endfunction
  endclass

endpackage
