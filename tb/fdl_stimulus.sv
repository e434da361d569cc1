// ---------------------------------------------------------------------------
// fdl_stimulus.sv : beat encoders and stimulus queue of the testbench
// ---------------------------------------------------------------------------
package fdl_stimulus_pkg;
  import fdl_model_pkg::*;

  typedef struct {
    bit [159:0] beat;
    int         release_cycle;
    int         step;
  } offer_t;

  localparam int STYLE_SANE    = 0;
  localparam int STYLE_EXTREME = 1;
  localparam int STYLE_RANDOM  = 2;
  localparam int STYLE_UNITY   = 3;

  // Methods of a class are compiled once, where module functions would be
  // expanded at every call site.
  class fdl_stimulus;

    longint unsigned rng_state;
    bit              fill_unused;
    offer_t          offer_q [$];

    function new(int seed);
      rng_state   = 64'h9E3779B97F4A7C15 ^ (longint'(seed) * 64'h2545F4914F6CDD1D);
      fill_unused = 1'b1;
      offer_q.delete();
    endfunction

    // =======================================================================
    // Random numbers
    // =======================================================================
    // The bench keeps its own generator so that a run repeats exactly under
    // any simulator seed, which the gate-level and mutant runs rely on.
    function int unsigned rand32();
      rng_state = rng_state ^ (rng_state << 13);
      rng_state = rng_state ^ (rng_state >> 7);
      rng_state = rng_state ^ (rng_state << 17);
      return rng_state[63:32];
    endfunction

    function int rand_range(int low, int high);
      return low + int'(rand32() % (high - low + 1));
    endfunction

    function bit chance(int percent);
      return int'(rand32() % 100) < percent;
    endfunction

    function bit [23:0] rand_word(int bits);
      return 24'(rand_range(-(1 << (bits - 1)), (1 << (bits - 1)) - 1));
    endfunction

    function bit [23:0] full_scale_word();
      case (rand32() % 6)
        0:       return 24'h7FFFFF;
        1:       return 24'h800000;
        2:       return 24'h800001;
        3:       return 24'h7FFFFE;
        default: return 24'(rand32());
      endcase
    endfunction

    function bit [255:0] rand_wide();
      bit [255:0] value;
      for (int k = 0; k < 8; k++)
        value[32*k +: 32] = rand32();
      return value;
    endfunction

    function bit [159:0] rand_beat();
      bit [255:0] value;
      value = rand_wide();
      return value[159:0];
    endfunction

    function bit [143:0] rand_payload();
      bit [255:0] value;
      value = rand_wide();
      return value[143:0];
    endfunction

    function longint rand_coefficient();
      return longint'($signed(18'(rand32())));
    endfunction

    // =======================================================================
    // Beat encoders
    // =======================================================================
    // Header and payload bits that a beat does not use carry random data
    // while fill_unused is set.
    function bit [159:0] sample_beat(int tag, bit [143:0] payload);
      bit [159:0] beat;
      beat = fill_unused ? rand_beat() : '0;
      beat[159:158] = KIND_SAMPLE;
      beat[147:144] = 4'(tag);
      beat[143:0]   = payload;
      return beat;
    endfunction

    function bit [159:0] write_beat(bit [11:0] address, bit [143:0] payload);
      bit [159:0] beat;
      beat = fill_unused ? rand_beat() : '0;
      beat[159:158] = KIND_WRITE;
      beat[155:144] = address;
      beat[143:0]   = payload;
      return beat;
    endfunction

    function bit [159:0] read_request(bit [11:0] address);
      bit [159:0] beat;
      beat = fill_unused ? rand_beat() : '0;
      beat[159:158] = KIND_READ;
      beat[155:144] = address;
      return beat;
    endfunction

    function bit [159:0] reserved_beat();
      bit [159:0] beat;
      beat = rand_beat();
      beat[159:158] = KIND_RESERVED;
      return beat;
    endfunction

    function bit [143:0] line_payload(int s, int d0, int f0, int d1, int f1);
      bit [143:0] payload;
      payload = fill_unused ? rand_payload() : '0;
      payload[4:0]   = 5'(s);
      payload[14:8]  = 7'(d0);
      payload[27:16] = 12'(f0);
      payload[38:32] = 7'(d1);
      payload[51:40] = 12'(f1);
      return payload;
    endfunction

    function bit [143:0] coef_payload(longint values [7]);
      bit [143:0] payload;
      payload = fill_unused ? rand_payload() : '0;
      for (int k = 0; k < 7; k++)
        payload[18*k +: 18] = values[k][17:0];
      return payload;
    endfunction

    function bit [143:0] sample_payload(int voltage_bits, int current_bits);
      bit [143:0] payload;
      for (int r = 0; r < 3; r++) begin
        payload[24*r +: 24]      = (voltage_bits >= 24) ? full_scale_word() : rand_word(voltage_bits);
        payload[72 + 24*r +: 24] = (current_bits >= 24) ? full_scale_word() : rand_word(current_bits);
      end
      return payload;
    endfunction

    // =======================================================================
    // Stimulus queue
    // =======================================================================
    function void offer(bit [159:0] beat, int step = -1, int release_at = 0);
      offer_t item;
      item.beat          = beat;
      item.step          = step;
      item.release_cycle = release_at;
      offer_q.push_back(item);
    endfunction

    function void offer_write(bit [11:0] address, bit [143:0] payload);
      offer(write_beat(address, payload));
    endfunction

    function void offer_read(bit [11:0] address);
      offer(read_request(address));
    endfunction

    function void offer_reserved();
      offer(reserved_beat());
    endfunction

    function void offer_sample(int tag, int voltage_bits = 16, int current_bits = 13,
                               int step = -1, int release_at = 0);
      offer(sample_beat(tag, sample_payload(voltage_bits, current_bits)), step, release_at);
    endfunction

    function void offer_tags(int tags [$], int voltage_bits = 16, int current_bits = 13);
      foreach (tags[i])
        offer_sample(tags[i], voltage_bits, current_bits);
    endfunction

    function void offer_timestep(int step = -1, int release_at = 0);
      for (int tag = 0; tag < 16; tag++)
        offer_sample(tag, 16, 13, step, release_at);
    endfunction

    // =======================================================================
    // Line configuration
    // =======================================================================
    // Sane pole factors lie between 0.5 and 0.999 at the line's shift, and
    // sane residues stay below 1/32, so that most states do not saturate.
    function longint pole_factor(int style, int s);
      longint value;
      case (style)
        STYLE_EXTREME: value = chance(50) ? 131071 : -131072;
        STYLE_RANDOM:  value = rand_coefficient();
        STYLE_UNITY:   value = 131071;
        default: begin
          value = ((64'sd1 <<< s) * rand_range(500, 999)) / 1000;
          if (value > 131071)
            value = 131071;
        end
      endcase
      return value;
    endfunction

    function longint residue(int style, int s);
      longint limit;
      case (style)
        STYLE_EXTREME: begin
          case (rand32() % 4)
            0:       return 131071;
            1:       return -131072;
            2:       return -131071;
            default: return rand_coefficient();
          endcase
        end
        STYLE_RANDOM: return rand_coefficient();
        default: begin
          limit = (64'sd1 <<< s) >>> 5;
          if (limit < 1)
            limit = 1;
          if (limit > 4095)
            limit = 4095;
          return longint'(rand_range(-int'(limit), int'(limit)));
        end
      endcase
    endfunction

    function void offer_coefficients(int line, int style, int s);
      longint values [7];
      int     index;
      for (int w = 0; w < 29; w++) begin
        for (int k = 0; k < 7; k++) begin
          index = 7*w + k;
          if (index >= 200)
            values[k] = rand_coefficient();
          else if (index % 10 == 0)
            values[k] = pole_factor(style, s);
          else
            values[k] = residue(style, s);
        end
        offer_write(12'(29*line + w) | (chance(50) ? 12'h100 : 12'h000), coef_payload(values));
      end
    endfunction

    function void offer_coefficient_word(int word, int style, int s);
      longint values [7];
      for (int k = 0; k < 7; k++)
        values[k] = (k % 2 == 0) ? pole_factor(style, s) : residue(style, s);
      offer_write(12'(word), coef_payload(values));
    endfunction

    function void offer_random_word(int word);
      longint values [7];
      for (int k = 0; k < 7; k++)
        values[k] = rand_coefficient();
      offer_write(12'(word), coef_payload(values));
    endfunction

    function void offer_line_register(int line, int s, int d0, int f0, int d1, int f1);
      offer_write(ADDR_LINE0 + 12'(line), line_payload(s, d0, f0, d1, f1));
    endfunction

    function int rand_shift();
      case (rand32() % 6)
        0:       return 12;
        1:       return 14;
        2:       return 17;
        default: return 16;
      endcase
    endfunction

    function int rand_delay();
      return chance(60) ? rand_range(1, 6) : rand_range(1, 126);
    endfunction

    function void offer_sane_register(int line);
      offer_line_register(line, rand_shift(), rand_delay(), rand_range(0, 4095), rand_delay(), rand_range(0, 4095));
    endfunction

    function void offer_sane_line(int line);
      int s;
      s = rand_shift();
      offer_coefficients(line, STYLE_SANE, s);
      offer_line_register(line, s, rand_delay(), rand_range(0, 4095), rand_delay(), rand_range(0, 4095));
    endfunction

  endclass

endpackage
