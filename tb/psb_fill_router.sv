// ============================================================================
// psb_fill_router.sv    Router end of the fill credit link
// ============================================================================

module psb_fill_router (
  input  logic         noc_clk,
  input  logic         noc_rst_n,
  input  logic         core_rst_n,
  input  logic         fill_credit,
  output logic         fill_valid,
  output logic [511:0] fill_data
);

  // The block leaves NoC reset two or three edges after noc_rst_n rises and
  // sends its first credit no earlier than 16 edges after that.
  localparam int DEPTH       = 64;
  localparam int FIRST_CYCLE = 18;

  logic [511:0] queue_flit  [$];
  bit           queue_first [$];
  bit           queue_force [$];

  int          credits;
  int          credits_received;
  int          flits_sent;
  int          since_release;
  int          pending;
  int          send_percent;
  bit          hold_until_credit;
  bit          in_packet;
  bit          stray_enable;
  bit          stray_valid;
  int          stray_last;
  int          stray_sent;
  logic [63:0] random_state;

  initial begin
    fill_valid        = 1'b0;
    fill_data         = '0;
    credits           = 0;
    credits_received  = 0;
    flits_sent        = 0;
    since_release     = 0;
    pending           = 0;
    send_percent      = 100;
    hold_until_credit = 1'b0;
    in_packet         = 1'b0;
    stray_enable      = 1'b0;
    stray_valid       = 1'b0;
    stray_last        = 2;
    stray_sent        = 0;
    random_state      = 64'h9e37_79b9_7f4a_7c15;
  end

  task automatic fail(input string message);
    $display("BENCH FAIL fill link at %0t: %s", $realtime, message);
    $fatal(1, "fill link");
  endtask

  // --------------------------------------------------------------------------
  // Controls
  // --------------------------------------------------------------------------

  task automatic seed(input int value);
    random_state = 64'h9e37_79b9_7f4a_7c15 ^ (64'(value) << 24) ^ 64'(value);
  endtask

  task automatic push(input logic [511:0] flit, input bit first);
    queue_flit.push_back(flit);
    queue_first.push_back(first);
    queue_force.push_back(1'b0);
    pending = queue_flit.size();
  endtask

  // queue position just behind the packet in flight
  function automatic int in_flight_end();
    int position;
    position = 0;
    if (in_packet)
      while (position < queue_flit.size() && !queue_first[position])
        position++;
    return position;
  endfunction

  // Drops every queued packet that has not started; the rest of the
  // packet in flight stays queued.
  task automatic drop_unstarted();
    int keep;
    keep = in_flight_end();
    while (queue_flit.size() > keep) begin
      void'(queue_flit.pop_back());
      void'(queue_first.pop_back());
      void'(queue_force.pop_back());
    end
    pending = queue_flit.size();
  endtask

  // Puts a packet ahead of every unstarted packet and lets it start while
  // new packets are held.
  task automatic insert_packet(input logic [511:0] flits [$]);
    int position;
    position = in_flight_end();
    foreach (flits[index]) begin
      queue_flit.insert(position + index, flits[index]);
      queue_first.insert(position + index, index == 0);
      queue_force.insert(position + index, index == 0);
    end
    pending = queue_flit.size();
  endtask

  function automatic int unsigned random_percent();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return 32'(random_state[47:16]) % 100;
  endfunction

  // A 256-row fill header with random other bits, so that a block which
  // takes it swallows the packets behind it
  function automatic logic [511:0] stray_flit();
    logic [511:0] flit;
    for (int word = 0; word < 8; word++) begin
      void'(random_percent());
      flit[64*word +: 64] = random_state;
    end
    flit[3:0]   = 4'd2;
    flit[23:16] = 8'hff;
    return flit;
  endfunction

  // At random during the reset, and always in the edges after it
  task automatic send_stray();
    if (stray_enable && (noc_rst_n || random_percent() < 50)) begin
      fill_valid  <= 1'b1;
      fill_data   <= stray_flit();
      stray_valid <= 1'b1;
      stray_sent++;
    end else begin
      fill_valid  <= 1'b0;
      stray_valid <= 1'b0;
    end
  endtask

  // --------------------------------------------------------------------------
  // Credits and flits
  // --------------------------------------------------------------------------

  // With stray_enable set, fill_valid is raised for sampling while
  // noc_rst_n is low and up to edge stray_last after its rise. Such flits
  // use no credit, and stray_valid marks them for the monitor.
  always @(posedge noc_clk) begin
    if (!noc_rst_n) begin
      queue_flit.delete();
      queue_first.delete();
      queue_force.delete();
      credits           = 0;
      credits_received  = 0;
      flits_sent        = 0;
      since_release     = 0;
      in_packet         = 1'b0;
      hold_until_credit = 1'b0;
      send_stray();
    end else begin
      since_release++;
      if (since_release < stray_last)
        send_stray();
      else
        stray_valid <= 1'b0;

      if (fill_credit) begin
        if (since_release < FIRST_CYCLE)
          fail($sformatf("credit %0d cycles after noc_rst_n release", since_release));
        credits++;
        credits_received++;
        if (credits > DEPTH)
          fail($sformatf("%0d fill credits outstanding, buffer depth is %0d", credits, DEPTH));
        if (core_rst_n)
          hold_until_credit = 1'b0;
      end

      if (queue_flit.size() > 0 && credits > 0
          && !(queue_first[0] && hold_until_credit && !queue_force[0])
          && (send_percent >= 100 || random_percent() < send_percent)) begin
        fill_valid <= 1'b1;
        fill_data  <= queue_flit[0];
        in_packet = !(queue_flit.size() == 1 || queue_first[1]);
        void'(queue_flit.pop_front());
        void'(queue_first.pop_front());
        void'(queue_force.pop_front());
        credits--;
        flits_sent++;
      end else if (since_release >= stray_last) begin
        fill_valid <= 1'b0;
      end
    end
    pending = queue_flit.size();
  end

endmodule
