// Synthetic GPS L1 C/A signal

`timescale 1ns/1ps

package gps_signal_pkg;

  import corr_model_pkg::*;

  localparam real SAMPLE_RATE = 16.368e6;
  localparam real IF_HZ = 4.092e6;
  localparam real CHIP_RATE = 1.023e6;
  localparam real L1_HZ = 1575.42e6;
  localparam real TWO_PI = 6.283185307179586;
  localparam real TWO_32 = 4294967296.0;

  class gps_sky;
    int count;
    int prn[16];
    real amplitude[16];
    real doppler[16];
    real code_start[16];
    real carrier_start[16];
    bit [1022:0] code[16];
    real noise_sigma;
    real threshold;
    bit spare_ready;
    real spare;

    function new();
      count = 0;
      noise_sigma = 1.0;
      threshold = 1.0;
      spare_ready = 0;
      spare = 0.0;
    endfunction

    function void add(int p, real a, real d, real chips, real cycles);
      prn[count] = p;
      amplitude[count] = a;
      doppler[count] = d;
      code_start[count] = chips;
      carrier_start[count] = cycles;
      code[count] = ca_code(p);
      count++;
    endfunction

    function real carrier_step(int k, real offset_hz = 0.0);
      return (IF_HZ + doppler[k] + offset_hz) / SAMPLE_RATE;
    endfunction

    function real code_step(int k);
      return CHIP_RATE * (1.0 + doppler[k] / L1_HZ) / SAMPLE_RATE;
    endfunction

    // code phase in chips at global sample n
    function real code_phase(int k, longint n);
      real p = code_start[k] + real'(n) * code_step(k);
      return p - 1023.0 * $floor(p / 1023.0);
    endfunction

    function real carrier_phase(int k, longint n);
      real p = carrier_start[k] + real'(n) * carrier_step(k);
      return p - $floor(p);
    endfunction

    function real gaussian();
      real u, v, r;
      if (spare_ready) begin
        spare_ready = 0;
        return spare;
      end
      u = (real'($urandom) + 1.0) / 4294967297.0;
      v = (real'($urandom) + 1.0) / 4294967297.0;
      r = $sqrt(-2.0 * $ln(u));
      spare = r * $sin(TWO_PI * v);
      spare_ready = 1;
      return r * $cos(TWO_PI * v);
    endfunction

    // 2-bit sign and magnitude I and Q of global sample n, as {I[1], I[0], Q[1], Q[0]}
    function bit [3:0] sample(longint n);
      real i = noise_sigma * gaussian();
      real q = noise_sigma * gaussian();
      for (int k = 0; k < count; k++) begin
        int chip = int'($floor(code_phase(k, n)));
        real sign = code[k][chip] ? -1.0 : 1.0;
        real theta = TWO_PI * carrier_phase(k, n);
        i += amplitude[k] * sign * $cos(theta);
        q += amplitude[k] * sign * $sin(theta);
      end
      return {i < 0.0, (i < 0.0 ? -i : i) > threshold, q < 0.0, (q < 0.0 ? -q : q) > threshold};
    endfunction
  endclass

  function automatic bit [31:0] rate_word(real step);
    real scaled = step * TWO_32;
    scaled = scaled - TWO_32 * $floor(scaled / TWO_32);
    return 32'(longint'(scaled));
  endfunction

endpackage
