// SPI mode 0 host at 25 MHz, asynchronous to the core clock
package spi_host_pkg;
  timeunit 1ns;
  timeprecision 1ps;

  import baltrum_bench_pkg::*;

  class spi_host;
    virtual spi_bus bus;
    realtime     half_period = 20.0;
    realtime     last_rise_time;
    bit          command_miso_high;
    semaphore    port_lock;

    function new(virtual spi_bus bus);
      this.bus = bus;
      port_lock = new(1);
      bus.sck = 0;
      bus.cs_n = 1;
      bus.mosi = 0;
    endfunction

    // One transfer. cut_bits ends it that many bits early; cs_hold is the
    // time from the last SCK rise to spi_cs_n rising; start_delay below
    // zero picks a random start within one SCK period.
    task automatic transfer(input bit is_read, input bit [14:0] address, input int words,
                            input bit [31:0] write_data[$], output bit [31:0] read_data[$],
                            input int cut_bits = 0, input realtime cs_hold = 20.0,
                            input realtime start_delay = -1.0);
      bit stream[$];
      bit seen[$];
      int header_bits = is_read ? 24 : 16;
      int total;
      port_lock.get(1);
      if (start_delay < 0.0) #(real'($urandom_range(40000)) * 1.0e-3);
      else #(start_delay);

      // Command, address, dummy byte, data
      for (int i = 7; i >= 0; i--) stream.push_back((i == 7) ? is_read : address[8 + i]);
      for (int i = 7; i >= 0; i--) stream.push_back(address[i]);
      if (is_read) repeat (8) stream.push_back(0);
      for (int w = 0; w < words; w++)
        for (int i = 31; i >= 0; i--)
          stream.push_back(is_read ? 1'b0 : write_data[w][i]);
      total = stream.size() - cut_bits;

      command_miso_high = 0;
      bus.cs_n = 0;
      for (int b = 0; b < total; b++) begin
        bus.mosi = stream[b];
        #(half_period);
        bus.sck = 1;
        last_rise_time = $realtime;
        seen.push_back(bus.miso);
        if (b < header_bits && bus.miso !== 1'b0) command_miso_high = 1;
        if (b == total - 1) break;
        #(half_period);
        bus.sck = 0;
      end
      if (cs_hold < half_period) begin
        #(cs_hold);
        bus.cs_n = 1;
        #(half_period - cs_hold);
        bus.sck = 0;
      end
      else begin
        #(half_period);
        bus.sck = 0;
        #(cs_hold - half_period);
        bus.cs_n = 1;
      end
      bus.mosi = 0;

      read_data.delete();
      for (int w = 0; w < words; w++) begin
        bit [31:0] value = 0;
        for (int i = 0; i < 32; i++) begin
          int index = header_bits + 32 * w + i;
          if (index < seen.size()) value[31 - i] = seen[index];
        end
        read_data.push_back(value);
      end
      if (is_read && command_miso_high)
        bench_error($sformatf("spi_miso high during the command bytes of a read of 0x%0h", address));
      #(100.0);
      port_lock.put(1);
    endtask

    task automatic write_words(input bit [14:0] address, input bit [31:0] data[$]);
      bit [31:0] unused[$];
      transfer(0, address, data.size(), data, unused);
    endtask

    task automatic write(input bit [14:0] address, input bit [31:0] data);
      bit [31:0] words[$];
      bit [31:0] unused[$];
      words.push_back(data);
      transfer(0, address, 1, words, unused);
    endtask

    task automatic read_words(input bit [14:0] address, input int count, output bit [31:0] data[$]);
      bit [31:0] none[$];
      transfer(1, address, count, none, data);
    endtask

    task automatic read(input bit [14:0] address, output bit [31:0] data);
      bit [31:0] words[$];
      read_words(address, 1, words);
      data = words[0];
    endtask

    // 64-bit memory words: low half first
    task automatic read64(input bit [14:0] address, output bit [63:0] data);
      bit [31:0] words[$];
      read_words(address, 2, words);
      data = {words[1], words[0]};
    endtask
  endclass

endpackage
