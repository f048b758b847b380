// ============================================================================
// psb_drain_router.sv    Router end of the drain credit link
// ============================================================================

module psb_drain_router (
  input  logic         noc_clk,
  input  logic         noc_rst_n,
  input  logic         drain_valid,
  input  logic [511:0] drain_data,
  output logic         drain_credit
);

  localparam int FIRST_CYCLE     = 16;
  localparam int MAX_OUTSTANDING = 255;

  int          depth;
  int          owed;
  int          granted;
  int          received;
  int          since_release;
  int          return_percent;
  bit          return_enable;
  bit          pulse;
  bit          stray_enable;
  int          stray_last;
  int          stray_sent;
  logic [63:0] random_state;

  initial begin
    drain_credit   = 1'b0;
    depth          = 64;
    owed           = 0;
    granted        = 0;
    received       = 0;
    since_release  = 0;
    return_percent = 100;
    return_enable  = 1'b1;
    pulse          = 1'b0;
    stray_enable   = 1'b0;
    stray_last     = 2;
    stray_sent     = 0;
    random_state   = 64'hbf58_476d_1ce4_e5b9;
  end

  task automatic fail(input string message);
    $display("BENCH FAIL drain link at %0t: %s", $realtime, message);
    $fatal(1, "drain link");
  endtask

  // --------------------------------------------------------------------------
  // Controls
  // --------------------------------------------------------------------------

  task automatic seed(input int value);
    random_state = 64'hbf58_476d_1ce4_e5b9 ^ (64'(value) << 28) ^ 64'(value);
  endtask

  task automatic grant(input int count);
    owed += count;
  endtask

  // Raises drain_credit at once, between edges, as one granted credit. A
  // credit already on its way is kept and this one follows it.
  task automatic credit_now();
    if (pulse) begin
      owed++;
    end else begin
      drain_credit = 1'b1;
      pulse        = 1'b1;
    end
  endtask

  function automatic int outstanding();
    return granted - received + owed + int'(pulse);
  endfunction

  // At random during the reset, and always in the edges after it
  function automatic bit stray_credit();
    if (!stray_enable || (!noc_rst_n && random_percent() >= 50))
      return 1'b0;
    stray_sent++;
    return 1'b1;
  endfunction

  function automatic int unsigned random_percent();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return 32'(random_state[47:16]) % 100;
  endfunction

  // --------------------------------------------------------------------------
  // Flits and credits
  // --------------------------------------------------------------------------

  // A credit counts as granted at the edge where the block samples it, so a
  // flit sampled at the same edge must already be covered by earlier credits.
  // With stray_enable set, drain_credit is raised for sampling while
  // noc_rst_n is low and up to edge stray_last after its rise. The block
  // must ignore these credits, so they are not counted.
  always @(posedge noc_clk) begin
    if (!noc_rst_n) begin
      owed          = 0;
      granted       = 0;
      received      = 0;
      since_release = 0;
      pulse         = 1'b0;
      drain_credit <= stray_credit();
    end else begin
      since_release++;

      if (drain_valid) begin
        received++;
        if (received > granted)
          fail($sformatf("drain flit %0d sent against %0d credits", received, granted));
        if (return_enable)
          owed++;
      end

      if (pulse)
        granted++;
      pulse = 1'b0;

      if (since_release == FIRST_CYCLE)
        owed += depth;

      if (granted - received + owed > MAX_OUTSTANDING)
        fail("bench granted more than 255 drain credits");

      if (since_release >= FIRST_CYCLE && owed > 0
          && (return_percent >= 100 || random_percent() < return_percent)) begin
        drain_credit <= 1'b1;
        pulse = 1'b1;
        owed--;
      end else begin
        drain_credit <= since_release < stray_last && stray_credit();
      end
    end
  end

endmodule
