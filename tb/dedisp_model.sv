package dedisp_model_pkg;

  localparam int CHANNELS = 256;
  localparam int SUBBANDS = 8;
  localparam int SUBBAND_CHANNELS = 32;
  localparam int COARSE_DMS = 8;
  localparam int MAX_FINE_LANES = 40;
  localparam int BEATS_PER_SPECTRUM = 32;
  localparam int SAMPLES_PER_PASS = 4;
  localparam int WARMUP_PASSES = 14;
  localparam int COARSE_LIMIT = 8;
  localparam int FINE_LIMIT = 48;
  localparam int OFFSET_LIMIT = 12;
  localparam int WINDOW_FLOOR = 12;

  typedef enum int {
    BEAT_TAKEN,
    SPECTRUM_DONE,
    EARLY_LAST,
    MISSING_LAST,
    BEAT_DISCARDED
  } beat_outcome_t;

  // delay rules in integers
  function automatic int coarse_delay(int c, bit [15:0] slope_value, output bit clamped);
    int raw;
    raw = (c * int'(slope_value) + (1 << 13)) >>> 14;
    clamped = raw > COARSE_LIMIT;
    return clamped ? COARSE_LIMIT : raw;
  endfunction

  function automatic int fine_delay(int trial, bit [15:0] step_value, output bit clamped);
    longint raw;
    raw = (longint'(trial) * longint'(step_value) + (longint'(1) << 15)) >>> 16;
    clamped = raw > FINE_LIMIT;
    return clamped ? FINE_LIMIT : int'(raw);
  endfunction

  function automatic int window_base(int largest_delay);
    int even;
    even = (largest_delay + 1) & ~1;
    return even > WINDOW_FLOOR ? even : WINDOW_FLOOR;
  endfunction

  function automatic int window_offset(int base, int delay, output bit clamped);
    clamped = (base - delay) > OFFSET_LIMIT;
    return clamped ? OFFSET_LIMIT : base - delay;
  endfunction

  class dedisp_model;

    int fine_lanes;
    bit [15:0] slope [CHANNELS];
    bit [15:0] step [SUBBANDS];

    int d1 [COARSE_DMS][CHANNELS];
    int d2 [COARSE_DMS][MAX_FINE_LANES][SUBBANDS];
    int base [COARSE_DMS][SUBBANDS];
    int offset [COARSE_DMS][MAX_FINE_LANES][SUBBANDS];
    int applied [COARSE_DMS][MAX_FINE_LANES][SUBBANDS];
    bit coarse_clamped;
    bit fine_clamped;
    bit offset_clamped;

    // accepted spectra of the current run, 256 bytes each
    byte unsigned history [$];
    // partials P(c, s, t), index (t * 8 + c) * 8 + s
    int partial [$];
    int spectra;

    // input framing state
    byte unsigned pending [CHANNELS];
    int beat_index;
    bit discarding;

    function new(int lanes);
      fine_lanes = lanes;
      foreach (slope[ch]) slope[ch] = 0;
      foreach (step[s]) step[s] = 0;
      configure();
      start_run();
    endfunction

    function void configure();
      bit clamped;
      coarse_clamped = 0;
      fine_clamped = 0;
      offset_clamped = 0;

      for (int c = 0; c < COARSE_DMS; c++)
        for (int ch = 0; ch < CHANNELS; ch++) begin
          d1[c][ch] = coarse_delay(c, slope[ch], clamped);
          coarse_clamped |= clamped;
        end

      for (int c = 0; c < COARSE_DMS; c++)
        for (int s = 0; s < SUBBANDS; s++) begin
          for (int f = 0; f < fine_lanes; f++) begin
            d2[c][f][s] = fine_delay(fine_lanes * c + f, step[s], clamped);
            fine_clamped |= clamped;
          end
          base[c][s] = window_base(d2[c][fine_lanes - 1][s]);
          for (int f = 0; f < fine_lanes; f++) begin
            offset[c][f][s] = window_offset(base[c][s], d2[c][f][s], clamped);
            offset_clamped |= clamped;
            applied[c][f][s] = base[c][s] - offset[c][f][s];
          end
        end
    endfunction

    function void start_run();
      history.delete();
      partial.delete();
      spectra = 0;
      beat_index = 0;
      discarding = 0;
    endfunction

    // framing rules of the input, for one transferred beat
    function beat_outcome_t take_beat(logic [63:0] data, bit last);
      if (discarding) begin
        if (last) begin
          discarding = 0;
          beat_index = 0;
        end
        return BEAT_DISCARDED;
      end

      for (int i = 0; i < 8; i++)
        pending[8 * beat_index + i] = data[8 * i +: 8];

      if (beat_index == BEATS_PER_SPECTRUM - 1) begin
        beat_index = 0;
        if (!last) begin
          discarding = 1;
          return MISSING_LAST;
        end
        add_spectrum();
        return SPECTRUM_DONE;
      end

      if (last) begin
        beat_index = 0;
        return EARLY_LAST;
      end
      beat_index++;
      return BEAT_TAKEN;
    endfunction

    function bit at_boundary();
      return beat_index == 0 && !discarding;
    endfunction

    function void add_spectrum();
      int t;
      t = spectra;
      for (int ch = 0; ch < CHANNELS; ch++)
        history.push_back(pending[ch]);
      for (int c = 0; c < COARSE_DMS; c++)
        for (int s = 0; s < SUBBANDS; s++) begin
          int sum;
          sum = 0;
          for (int i = 0; i < SUBBAND_CHANNELS; i++) begin
            int ch;
            int source;
            ch = SUBBAND_CHANNELS * s + i;
            source = t - d1[c][ch];
            if (source >= 0)
              sum += int'(history[source * CHANNELS + ch]);
          end
          partial.push_back(sum);
        end
      spectra++;
    endfunction

    function int channel_value(int t, int ch);
      return int'(history[t * CHANNELS + ch]);
    endfunction

    function int partial_sum(int c, int s, int t);
      if (t < 0 || t >= spectra)
        return 0;
      return partial[(t * COARSE_DMS + c) * SUBBANDS + s];
    endfunction

    function int trial_sum(int c, int f, int sample);
      int sum;
      sum = 0;
      for (int s = 0; s < SUBBANDS; s++)
        sum += partial_sum(c, s, sample - applied[c][f][s]);
      return sum;
    endfunction

    // passes and beats
    function int passes_complete();
      return spectra / SAMPLES_PER_PASS;
    endfunction

    function int emitted_passes();
      int passes;
      passes = passes_complete() - WARMUP_PASSES;
      return passes > 0 ? passes : 0;
    endfunction

    function int groups();
      return fine_lanes / 8;
    endfunction

    function int beats_per_pass();
      return SAMPLES_PER_PASS * fine_lanes;
    endfunction

    function int beat_sample(int pass, int index);
      return SAMPLES_PER_PASS * pass + (index / groups()) % SAMPLES_PER_PASS;
    endfunction

    function bit beat_last(int index);
      return index == beats_per_pass() - 1;
    endfunction

    function logic [127:0] beat_data(int pass, int index);
      logic [127:0] data;
      int c;
      int g;
      int sample;
      c = index / (groups() * SAMPLES_PER_PASS);
      g = index % groups();
      sample = beat_sample(pass, index);
      for (int i = 0; i < 8; i++)
        data[16 * i +: 16] = 16'(trial_sum(c, 8 * g + i, sample));
      return data;
    endfunction

    // STATUS.DELAY at the end of a run of this many spectra
    function bit delay_expected();
      return passes_complete() > 0 && (coarse_clamped || fine_clamped || offset_clamped);
    endfunction

    function bit any_clamp();
      return coarse_clamped || fine_clamped || offset_clamped;
    endfunction

  endclass

endpackage
