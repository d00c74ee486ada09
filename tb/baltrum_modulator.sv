// GFSK and DPSK modulator: 12 complex samples per microsecond, 6-bit words
package baltrum_modulator_pkg;
  timeunit 1ns;
  timeprecision 1ps;
  import air_packet_pkg::*;

  class baltrum_modulator;

    static function automatic real erf(real x);
      real t;
      real y;
      real s = (x < 0.0) ? -1.0 : 1.0;
      real a = (x < 0.0) ? -x : x;
      t = 1.0 / (1.0 + 0.3275911 * a);
      y = 1.0 - (((((1.061405429 * t - 1.453152027) * t) + 1.421413741) * t - 0.284496736) * t + 0.254829592) * t * $exp(-a * a);
      return s * y;
    endfunction

    // Frequency pulse of one symbol through the BT 0.5 Gaussian filter
    static function automatic real gaussian_pulse(real tau, real period);
      real sigma = period * 0.2650;
      real k = 1.0 / (1.4142136 * sigma);
      return 0.5 * (erf((tau + period / 2.0) * k) - erf((tau - period / 2.0) * k));
    endfunction

    static function automatic real gaussian_noise();
      real u1 = (real'($urandom) + 1.0) / 4294967297.0;
      real u2 = real'($urandom) / 4294967296.0;
      return $sqrt(-2.0 * $ln(u1)) * $cos(6.2831853 * u2);
    endfunction

    static function automatic bit [5:0] quantize(real value);
      int v = $rtoi(value + ((value < 0.0) ? -0.5 : 0.5));
      if (v > 31) v = 31;
      if (v < -32) v = -32;
      return 6'(v);
    endfunction

    static function automatic real dpsk_step(bit b0, bit b1, bit b2, int bits_per_symbol);
      real q = 3.14159265 / 4.0;
      if (bits_per_symbol == 2) begin
        case ({b0, b1})
          2'b00: return q;
          2'b01: return 3.0 * q;
          2'b11: return -3.0 * q;
          default: return -q;
        endcase
      end
      case ({b0, b1, b2})
        3'b000: return 0.0;
        3'b001: return q;
        3'b011: return 2.0 * q;
        3'b010: return 3.0 * q;
        3'b110: return 4.0 * q;
        3'b111: return -3.0 * q;
        3'b101: return -2.0 * q;
        default: return -q;
      endcase
    endfunction

    // Phase per sample, then I and Q words; sets the packet's sample marks
    static function automatic void modulate(air_packet p, ref bit [11:0] samples[$]);
      real sps = (p.mode == 2) ? 6.0 : 12.0;
      real period = sps * (1.0 + p.rate_offset_ppm * 1.0e-6);
      real fraction = (p.sample_fraction >= 0.0) ? p.sample_fraction : real'($urandom_range(99)) / 100.0;
      real lead = 4.0 * period + real'(p.sample_shift) + fraction;
      real carrier_step = 6.2831853 * p.carrier_offset_hz / 12.0e6;
      real phase_step = 3.14159265 * p.modulation_index / period;
      int nbits = p.gfsk_bits.size();
      real gfsk_end = lead + real'(nbits) * period;
      real phases[$];
      real phase = 6.2831853 * real'($urandom_range(999)) / 1000.0;
      int total;
      bit edr = p.dpsk_bits.size() > 0;
      int symbols = edr ? p.dpsk_bits.size() / p.dpsk_bits_per_symbol : 0;
      real centres[$];
      real targets[$];

      p.first_bit_sample = lead;
      p.symbol_samples = period;
      p.first_dpsk_centre = gfsk_end + 5.5 * period;

      // GFSK part, after four symbols of unmodulated carrier
      total = $rtoi(gfsk_end) + 1;
      for (int n = 0; n < total; n++) begin
        real t = real'(n);
        real f = 0.0;
        int k0 = $rtoi((t - lead) / period) - 3;
        for (int k = k0; k <= k0 + 6; k++)
          if (k >= 0 && k < nbits)
            f += (p.gfsk_bits[k] ? 1.0 : -1.0) * gaussian_pulse(t - (lead + (real'(k) + 0.5) * period), period);
        phase += phase_step * f;
        phases.push_back(phase);
      end

      if (p.is_le())
        p.sync_sample = $rtoi(lead + real'(((p.mode == 2) ? 16 : 8) + 32) * period);
      else
        p.sync_sample = $rtoi(lead + 68.0 * period);

      // DPSK part: guard, reference, ten sync symbols, payload, trailer
      if (edr) begin
        real theta = phase;
        real next_theta;
        centres.push_back(gfsk_end + 5.5 * period);
        targets.push_back(theta);
        for (int k = 0; k < 10; k++) begin
          theta += (k % 2 == 0) ? 3.0 * 3.14159265 / 4.0 : -3.0 * 3.14159265 / 4.0;
          centres.push_back(gfsk_end + (6.5 + real'(k)) * period);
          targets.push_back(theta);
        end
        for (int s = 0; s < symbols; s++) begin
          int b = s * p.dpsk_bits_per_symbol;
          theta += dpsk_step(p.dpsk_bits[b], p.dpsk_bits[b + 1],
                             (p.dpsk_bits_per_symbol == 3) ? p.dpsk_bits[b + 2] : 1'b0,
                             p.dpsk_bits_per_symbol);
          centres.push_back(gfsk_end + (16.5 + real'(s)) * period);
          targets.push_back(theta);
        end
        p.payload_sample = $rtoi(gfsk_end + 16.0 * period);
        total = $rtoi(centres[centres.size() - 1] + 0.5 * period) + 1;
        for (int n = phases.size(); n < total; n++) begin
          real t = real'(n);
          real value;
          if (t <= centres[0]) value = targets[0];
          else begin
            int k = $rtoi((t - centres[0]) / period);
            if (k >= centres.size() - 1) value = targets[targets.size() - 1];
            else value = targets[k] + (targets[k + 1] - targets[k]) * (t - centres[k]) / (centres[k + 1] - centres[k]);
          end
          phases.push_back(value);
        end
      end
      else begin
        p.payload_sample = $rtoi(lead);
        total = phases.size() + $rtoi(2.0 * period);
        for (int n = phases.size(); n < total; n++)
          phases.push_back(phase);
      end
      p.end_sample = phases.size();

      // Carrier offset, amplitude, noise, 6-bit words
      foreach (phases[n]) begin
        real angle = phases[n] + carrier_step * real'(n);
        real i_value = p.amplitude * $cos(angle);
        real q_value = p.amplitude * $sin(angle);
        if (p.noise_rms > 0.0) begin
          i_value += p.noise_rms * gaussian_noise();
          q_value += p.noise_rms * gaussian_noise();
        end
        samples.push_back({quantize(i_value), quantize(q_value)});
      end
    endfunction

    // Access-code bit errors of an ideal discriminator on the finished
    // samples, after taking out the mean frequency; a bench fault shows here
    static function automatic int ideal_access_errors(air_packet p, const ref bit [11:0] samples[$]);
      int bits = p.is_le() ? ((p.mode == 2) ? 48 : 40) : 72;
      real turn[$];
      real mean = 0.0;
      int errors = 0;
      for (int k = 0; k < bits; k++) begin
        int a = $rtoi(p.first_bit_sample + real'(k) * p.symbol_samples + 0.5);
        int b = $rtoi(p.first_bit_sample + real'(k + 1) * p.symbol_samples + 0.5);
        real step = $atan2(real'($signed(samples[b][5:0])), real'($signed(samples[b][11:6]))) -
                    $atan2(real'($signed(samples[a][5:0])), real'($signed(samples[a][11:6])));
        while (step > 3.14159265) step -= 6.2831853;
        while (step < -3.14159265) step += 6.2831853;
        turn.push_back(step);
        mean += step / real'(bits);
      end
      foreach (turn[k])
        if ((turn[k] - mean > 0.0) != p.gfsk_bits[k]) errors++;
      return errors;
    endfunction
  endclass

endpackage
