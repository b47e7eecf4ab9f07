// ---------------------------------------------------------------------------
// tb_top_memory.sv  AXI4 memory model with protocol checks
// ---------------------------------------------------------------------------
module tb_top_memory (
  input  logic          clk,
  input  logic          rst_n,

  input  logic          awvalid,
  output logic          awready,
  input  logic [39:0]   awaddr,
  input  logic [7:0]    awlen,
  input  logic          wvalid,
  output logic          wready,
  input  logic [255:0]  wdata,
  input  logic [31:0]   wstrb,
  input  logic          wlast,
  output logic          bvalid,
  input  logic          bready,
  output logic [1:0]    bresp,
  input  logic          arvalid,
  output logic          arready,
  input  logic [39:0]   araddr,
  input  logic [7:0]    arlen,
  output logic          rvalid,
  input  logic          rready,
  output logic [255:0]  rdata,
  output logic [1:0]    rresp,
  output logic          rlast
);

  // -------------------------------------------------------------------------
  // Settings, changed by the test
  // -------------------------------------------------------------------------
  int read_latency   = 12;
  int write_latency  = 4;
  int b_delay        = 2;
  int ready_percent  = 100;   // AR, AW and W ready
  int rvalid_percent = 100;
  bit error_next_b   = 1'b0;
  bit error_next_r   = 1'b0;

  // -------------------------------------------------------------------------
  // State
  // -------------------------------------------------------------------------
  typedef struct {
    longint address;
    int     beats;
    longint due;
  } burst_t;

  logic [255:0] memory [longint];
  int           pending_write [longint];
  burst_t       read_queue [$];
  burst_t       write_queue [$];
  burst_t       response_queue [$];
  int           read_beat;
  int           write_beat;
  longint       cycle;
  int           errors;
  int           zero_strobe_beats;
  int           written_beats;

  // Every beat never written reads as a pattern of its own address
  function automatic logic [255:0] pattern(input longint beat_address);
    return {8{beat_address[31:0] ^ 32'h5A5A_0000}};
  endfunction

  function automatic logic [255:0] peek(input longint beat_address);
    return memory.exists(beat_address) ? memory[beat_address] : pattern(beat_address);
  endfunction

  // Beats of a range with a write whose response has not returned
  function automatic int writes_due(input longint first, input int beats);
    int due = 0;
    for (int beat = 0; beat < beats; beat++) begin
      if (pending_write.exists(first + beat)) due += pending_write[first + beat];
    end
    return due;
  endfunction

  task automatic fail(input string message);
    $display("ERROR memory: %s at cycle %0d", message, cycle);
    errors++;
  endtask

  task automatic clear();
    read_queue.delete();
    write_queue.delete();
    response_queue.delete();
    pending_write.delete();
    read_beat  = 0;
    write_beat = 0;
  endtask

  // -------------------------------------------------------------------------
  // Channels
  // -------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    longint first;
    longint target;

    cycle <= cycle + 1;
    if (!rst_n) begin
      // The interconnect shares the core reset
      clear();
      awready <= 1'b0;
      wready  <= 1'b0;
      arready <= 1'b0;
      bvalid  <= 1'b0;
      rvalid  <= 1'b0;
      rlast   <= 1'b0;
      if (awvalid || wvalid || arvalid || rready || bready) begin
        fail("valid or ready output during reset");
      end
    end else begin
      // AR
      if (arvalid && arready) begin
        first = longint'(araddr) >> 5;
        if (araddr[4:0] != 0) fail("unaligned AR");
        if (arlen > 8'd127) fail("AR longer than 128 beats");
        if (int'(araddr[11:0]) + 32 * (int'(arlen) + 1) > 4096) fail("AR crosses 4 KB");
        for (int beat = 0; beat <= int'(arlen); beat++) begin
          if (pending_write.exists(first + beat) && (pending_write[first + beat] != 0)) begin
            fail($sformatf("AR of beat %h before its write response", first + beat));
          end
        end
        read_queue.push_back('{first, int'(arlen) + 1, cycle + read_latency});
      end

      // R
      if (rvalid && rready) begin
        read_beat++;
        if (read_beat == read_queue[0].beats) begin
          void'(read_queue.pop_front());
          read_beat = 0;
        end
      end
      if (!rvalid || rready) begin
        if ((read_queue.size() != 0) && (read_queue[0].due <= cycle)
            && ($urandom_range(99) < rvalid_percent)) begin
          rvalid <= 1'b1;
          rdata  <= peek(read_queue[0].address + read_beat);
          rresp  <= error_next_r ? 2'b11 : 2'b00;
          error_next_r = 1'b0;
          rlast  <= read_beat == read_queue[0].beats - 1;
        end else begin
          rvalid <= 1'b0;
        end
      end

      // AW
      if (awvalid && awready) begin
        first = longint'(awaddr) >> 5;
        if (awaddr[4:0] != 0) fail("unaligned AW");
        if (awlen > 8'd127) fail("AW longer than 128 beats");
        if (int'(awaddr[11:0]) + 32 * (int'(awlen) + 1) > 4096) fail("AW crosses 4 KB");
        for (int beat = 0; beat <= int'(awlen); beat++) begin
          pending_write[first + beat] = pending_write.exists(first + beat)
                                        ? pending_write[first + beat] + 1 : 1;
        end
        write_queue.push_back('{first, int'(awlen) + 1, 0});
      end

      // W: beats of a burst are taken once its address has arrived
      if (wvalid && wready) begin
        if (write_queue.size() == 0) begin
          fail("W beat without an address");
        end else begin
          target = write_queue[0].address + write_beat;
          if ((wstrb != '1) && (wstrb != '0)) fail("partial strobe");
          if (wstrb == '1) begin
            memory[target] = wdata;
            written_beats++;
          end else begin
            zero_strobe_beats++;
          end
          write_beat++;
          if (wlast != (write_beat == write_queue[0].beats)) fail("WLAST on the wrong beat");
          if (write_beat == write_queue[0].beats) begin
            response_queue.push_back('{write_queue[0].address, write_queue[0].beats,
                                       cycle + b_delay});
            void'(write_queue.pop_front());
            write_beat = 0;
          end
        end
      end

      // B, in order
      if (bvalid && bready) begin
        for (int beat = 0; beat < response_queue[0].beats; beat++) begin
          pending_write[response_queue[0].address + beat]--;
        end
        void'(response_queue.pop_front());
      end
      if (!bvalid || bready) begin
        if ((response_queue.size() != 0) && (response_queue[0].due <= cycle)) begin
          bvalid       <= 1'b1;
          bresp        <= error_next_b ? 2'b10 : 2'b00;
          error_next_b = 1'b0;
        end else begin
          bvalid <= 1'b0;
        end
      end

      awready <= $urandom_range(99) < ready_percent;
      arready <= $urandom_range(99) < ready_percent;
      wready  <= ($urandom_range(99) < ready_percent) && (write_queue.size() != 0
                                                           || (awvalid && awready));
    end
  end

endmodule
