// ============================================================================
// fakeregfile_128x64.v    Simulation model of the 128x64 register file
// ============================================================================

module fakeregfile_128x64 (
  input  wire        rclk,
  input  wire        wclk,
  input  wire        ren_in,
  input  wire        wen_in,
  input  wire [6:0]  raddr_in,
  input  wire [6:0]  waddr_in,
  input  wire [63:0] wdata_in,
  input  wire [63:0] wmask_in,
  output reg  [63:0] rdata_out
);

  reg    [63:0] memory [0:127];
  string        instance_path;

  // A flattened netlist names the macro by an escaped identifier, so the
  // backslash and the closing space are dropped before the fault match.
  initial begin : name_path
    string raw;
    raw = $sformatf("%m");
    instance_path = "";
    for (int i = 0; i < raw.len(); i++) begin
      if (raw[i] != "\\" && raw[i] != " ") begin
        instance_path = {instance_path, raw.substr(i, i)};
      end
    end
  end

  // Each dot-separated name of the pattern must end a name of the path, in
  // order. Netlist tools prefix flattened names (u_memory becomes u_u_memory),
  // so a name is matched at its end.
  function automatic bit path_contains(input string text, input string pattern);
    string names [$];
    string piece;
    int    next;
    piece = "";
    for (int i = 0; i <= text.len(); i++) begin
      if (i == text.len() || text[i] == ".") begin
        names.push_back(piece);
        piece = "";
      end else begin
        piece = {piece, text.substr(i, i)};
      end
    end
    next = 0;
    piece = "";
    for (int i = 0; i <= pattern.len(); i++) begin
      if (i == pattern.len() || pattern[i] == ".") begin
        if (piece.len() > 0) begin
          while (next < names.size() && !ends_with(names[next], piece)) begin
            next++;
          end
          if (next == names.size()) begin
            return 1'b0;
          end
          next++;
        end
        piece = "";
      end else begin
        piece = {piece, pattern.substr(i, i)};
      end
    end
    return 1'b1;
  endfunction

  function automatic bit ends_with(input string name, input string tail);
    if (tail.len() > name.len()) begin
      return 1'b0;
    end
    return name.substr(name.len() - tail.len(), name.len() - 1) == tail;
  endfunction

  // Read port
  // The stored word is sampled before the write below lands, so a read and a
  // write of one row at one edge return the old data.
  always @(posedge rclk) begin : read_port
    reg [63:0] word;
    if (ren_in) begin
      psb_sim_pkg::macro_reads[instance_path]++;
      word = memory[raddr_in];
      if (psb_sim_pkg::fault_instance != "" && psb_sim_pkg::fault_kind == psb_sim_pkg::FAULT_READ
          && int'(raddr_in) == psb_sim_pkg::fault_row
          && path_contains(instance_path, psb_sim_pkg::fault_instance)) begin
        word[psb_sim_pkg::fault_bit] = psb_sim_pkg::fault_value;
      end
      rdata_out <= word;
    end
  end

  // Write port
  always @(posedge wclk) begin : write_port
    reg [63:0] word;
    if (wen_in) begin
      psb_sim_pkg::macro_writes[instance_path]++;
      word = (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
      memory[waddr_in] <= word;
      if (psb_sim_pkg::fault_instance != "" && psb_sim_pkg::fault_kind == psb_sim_pkg::FAULT_COUPLING
          && int'(waddr_in) == psb_sim_pkg::fault_row
          && memory[waddr_in][psb_sim_pkg::fault_bit] === 1'b1 && word[psb_sim_pkg::fault_bit] === 1'b0
          && path_contains(instance_path, psb_sim_pkg::fault_instance)) begin
        memory[psb_sim_pkg::fault_victim_row][psb_sim_pkg::fault_bit] <= psb_sim_pkg::fault_value;
      end
    end
  end

endmodule
