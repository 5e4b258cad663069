`timescale 1ps / 1ps

package sbc_tb_model;

  localparam bit [31:0] SYNC_WORD = 32'h7FFE8001;

  class frame_model;

    int coefficients[512];
    int samples[$];

    longint step[64];
    int exponent[64];
    longint reciprocal[64];
    int cosine_table[33];

    longint subband[8][32];
    int scale[32];
    int allocation[32];
    int threshold;
    int bands;
    int code_bits;
    bit [31:0] words[$];

    longint bit_buffer;
    int bit_count;

    function new();
      for (int i = 0; i < 64; i++) begin
        step[i] = longint'($floor($pow(10.0, 0.11 * i) + 0.5));
        exponent[i] = 0;
        while ((64'sd1 <<< exponent[i]) < step[i])
          exponent[i]++;
        reciprocal[i] = ((64'sd1 <<< (16 + exponent[i])) + step[i]) / (2 * step[i]);
      end
      for (int r = 0; r <= 32; r++)
        cosine_table[r] = int'($floor(16384.0 * $cos(3.141592653589793 * r / 64.0) + 0.5));
    endfunction

    // coefficient sram word w holds taps 4w to 4w+3, tap 4w+l in lane l
    function void load_word(int address, bit [63:0] data);
      for (int lane = 0; lane < 4; lane++)
        coefficients[4 * address + lane] = int'($signed(data[16 * lane +: 16]));
    endfunction

    function void add_sample(bit [11:0] value);
      samples.push_back(int'($signed(value)));
    endfunction

    function longint sample(int number);
      if (number < 0)
        return 0;
      if (number >= samples.size()) begin
        $display("BENCH FAIL model: sample %0d asked for, %0d stored", number, samples.size());
        return 0;
      end
      return longint'(samples[number]);
    endfunction

    function int cosine(int n);
      int r = n % 128;
      if (r > 64)
        r = 128 - r;
      if (r > 32)
        return -cosine_table[64 - r];
      return cosine_table[r];
    endfunction

    function longint saturate(longint value);
      if (value > 64'sd8388607)
        return 64'sd8388607;
      if (value < -64'sd8388608)
        return -64'sd8388608;
      return value;
    endfunction

    // window and folded transform
    function void analyse_block(int block, int slot);
      longint partial[64];
      int newest = 32 * block + 31;

      for (int j = 0; j < 64; j++) begin
        longint sum = 0;
        for (int k = 0; k < 8; k++)
          sum += longint'(coefficients[64 * k + j]) * sample(newest - 64 * k - j);
        partial[j] = sum >>> 7;
      end

      for (int k = 0; k < 16; k++) begin
        longint even = 0;
        longint odd = 0;
        for (int i = 0; i < 64; i++) begin
          int m;
          longint sign;
          longint term;
          if (i == 48)
            continue;
          m = (i < 16) ? 16 - i : (i < 48) ? i - 16 : 80 - i;
          sign = (i < 48) ? 1 : -1;
          term = (sign * longint'(cosine((2 * k + 1) * m)) * partial[i]) >>> 10;
          if (m % 2 == 0)
            even += term;
          else
            odd += term;
        end
        subband[slot][k] = saturate((even + odd) >>> 5);
        subband[slot][31 - k] = saturate((even - odd) >>> 5);
      end
    endfunction

    function int width_of(int bits);
      return (bits == 0) ? 0 : bits + 1;
    endfunction

    function int frame_bits(bit [31:0] mask, int bias, int level);
      int total = 0;
      for (int band = 0; band < 32; band++) begin
        int bits = scale[band] + bias - level;
        if (!mask[band])
          continue;
        if (bits < 0)
          bits = 0;
        if (bits > 15)
          bits = 15;
        total += 8 * width_of(bits);
      end
      return total;
    endfunction

    function int quantize(longint value, int bits, int index);
      int width = bits + 1;
      longint limit = (64'sd1 <<< (width - 1)) - 1;
      int shift = 15 + exponent[index];
      longint level = (value * reciprocal[index] * limit + (64'sd1 <<< (shift - 1))) >>> shift;
      if (level > limit)
        level = limit;
      if (level < -limit)
        level = -limit;
      return int'(level);
    endfunction

    function void put_bits(longint value, int width);
      for (int i = width - 1; i >= 0; i--) begin
        bit_buffer = (bit_buffer << 1) | ((value >> i) & 1);
        bit_count++;
        if (bit_count == 32) begin
          words.push_back(bit_buffer[31:0]);
          bit_buffer = 0;
          bit_count = 0;
        end
      end
    endfunction

    function void flush_bits();
      if (bit_count != 0)
        put_bits(0, 32 - bit_count);
    endfunction

    // frame words
    function void build(int frame, bit [31:0] mask, bit [1:0] class_code, bit [31:0] class_bias,
                        int pool, bit drop, bit overrun);
      int bias = int'(class_bias[8 * class_code +: 6]);
      int side_words;
      int code_words;

      for (int slot = 0; slot < 8; slot++)
        analyse_block(8 * frame + slot, slot);

      for (int band = 0; band < 32; band++) begin
        longint peak = 0;
        for (int slot = 0; slot < 8; slot++) begin
          longint magnitude = (subband[slot][band] < 0) ? -subband[slot][band] : subband[slot][band];
          if (magnitude > peak)
            peak = magnitude;
        end
        scale[band] = 0;
        while (peak > step[scale[band]])
          scale[band]++;
      end

      threshold = 0;
      for (int stride = 64; stride >= 1; stride /= 2)
        if (frame_bits(mask, bias, threshold + stride - 1) > pool)
          threshold += stride;
      code_bits = frame_bits(mask, bias, threshold);

      bands = 0;
      for (int band = 0; band < 32; band++) begin
        int bits = scale[band] + bias - threshold;
        if (bits < 0)
          bits = 0;
        if (bits > 15)
          bits = 15;
        allocation[band] = mask[band] ? bits : 0;
        bands += mask[band];
      end
      side_words = (10 * bands + 31) / 32;
      code_words = (code_bits + 31) / 32;

      // header
      words.delete();
      bit_buffer = 0;
      bit_count = 0;
      words.push_back(SYNC_WORD);
      words.push_back({16'(frame), 16'(4 + side_words + code_words)});
      words.push_back(mask);
      words.push_back({class_code, 6'(bands), 7'(threshold), 13'(pool), 2'b00, drop, overrun});

      // side information
      for (int band = 0; band < 32; band++)
        if (mask[band]) begin
          put_bits(longint'(scale[band]), 6);
          put_bits(longint'(allocation[band]), 4);
        end
      flush_bits();

      // codes
      for (int slot = 0; slot < 8; slot++)
        for (int band = 0; band < 32; band++)
          if (allocation[band] != 0)
            put_bits(longint'(quantize(subband[slot][band], allocation[band], scale[band])),
                     allocation[band] + 1);
      flush_bits();
    endfunction

  endclass

endpackage
