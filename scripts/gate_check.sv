module bps_tile_gate_check
  import bps_pkg::*;
(
  input logic                      clk,
  input logic                      rst,
  input logic [$clog2(TILES)-1:0]  tile_id,
  input logic                      bc_valid,
  input logic                      bc_enable,
  input logic                      lm_valid
);

  timeunit 1ns;
  timeprecision 1ps;

  // input register to output register, with the window written by stage 5
  localparam int STAGES = 8;
  localparam int WRITE_STAGE = 5;

  // enables of the tile's gates
  logic root_open;
  logic [STAGES:1] stage_open;
  logic [WINDOW-1:0] row_open;

  assign root_open = u_root_gate.open;

  for (genvar stage = 1; stage <= STAGES; stage++) begin : g_stage_probe
    assign stage_open[stage] = g_stage_gate[stage].u_gate.open;
  end

  for (genvar row = 0; row < WINDOW; row++) begin : g_row_probe
    assign row_open[row] = u_window.g_row[row].u_gate.open;
  end

  // expected occupancy
  // The tile registers rst, bc_valid and bc_enable before they reach a gate,
  // so each rule below reads the values of the previous cycle.
  bit judged = 1'b0;
  logic reset_seen = 1'b0;
  logic symbol = 1'b0;
  logic [STAGES:1] holds;
  int last_row;
  int cycle = 0;
  string instance_name;

  initial begin
    instance_name = $sformatf("%m");
  end

  // what the run exercised
  int cycles_judged = 0;
  int cycles_in_reset = 0;
  int cycles_busy = 0;
  int rows_written = 0;
  logic [STAGES:0] opened = '0;
  logic [STAGES:0] closed = '0;
  logic [WINDOW-1:0] rows_opened = '0;

  function automatic void fail(string reason);
    $display("BENCH FAIL clock gate of tile %0d: %s [%s, cycle %0d of clk, %0.3f ns]", tile_id, reason,
             instance_name, cycle, $realtime);
    $fatal(1, "clock gate check failed");
  endfunction

  function automatic string occupancy(int stage);
    if (reset_seen) begin
      return "in reset";
    end
    if (stage == 0) begin
      return symbol ? "a symbol enters" : "no symbol enters";
    end
    return holds[stage] ? $sformatf("stage %0d holds a symbol", stage) : $sformatf("stage %0d is empty", stage);
  endfunction

  function automatic void check_gates();
    logic expected;
    int row;
    if ($isunknown({root_open, stage_open, row_open})) begin
      fail($sformatf("unknown enable: root %b, stages %b, rows %h", root_open, stage_open, row_open));
    end

    // root gate
    expected = reset_seen | symbol | (|holds);
    if (root_open !== expected) begin
      fail($sformatf("root gate enable %b, expected %b (%s, stages holding symbols %b)", root_open, expected,
                     occupancy(0), holds));
    end

    // stage gates
    for (int stage = 1; stage <= STAGES; stage++) begin
      expected = reset_seen | (stage == 1 ? symbol : holds[stage-1]);
      if (stage_open[stage] !== expected) begin
        fail($sformatf("stage %0d gate enable %b, expected %b (%s)", stage, stage_open[stage], expected,
                       occupancy(stage - 1)));
      end
    end

    // history rows, one for each symbol, in turn
    if (reset_seen) begin
      if (row_open !== '1) begin
        fail($sformatf("row gates closed in reset: enables %h", row_open));
      end
    end else if (holds[WRITE_STAGE-1]) begin
      if (!$onehot(row_open)) begin
        fail($sformatf("row gate enables %h while stage %0d loads, expected exactly one", row_open, WRITE_STAGE));
      end
      row = $clog2(row_open);
      if (last_row >= 0 && row != (last_row + 1) % WINDOW) begin
        fail($sformatf("row %0d gate opened after row %0d, expected row %0d", row, last_row,
                       (last_row + 1) % WINDOW));
      end
      last_row = row;
      rows_written++;
      rows_opened[row] = 1'b1;
    end else if (row_open !== '0) begin
      fail($sformatf("row gate enables %h while stage %0d does not load", row_open, WRITE_STAGE));
    end

    // the tile's output valid is the last stage's occupancy
    if (lm_valid !== holds[STAGES]) begin
      fail($sformatf("lm_valid %b, expected %b from the symbols that entered", lm_valid, holds[STAGES]));
    end
  endfunction

  always @(posedge clk) begin
    if (judged) begin
      check_gates();
      cycles_judged++;
      if (reset_seen) begin
        cycles_in_reset++;
      end else begin
        cycles_busy += symbol | (|holds);
        opened |= {stage_open, root_open};
        closed |= ~{stage_open, root_open};
      end
    end

    // occupancy after this edge
    if (reset_seen) begin
      holds = '0;
      last_row = -1;
      judged = 1'b1;
    end else begin
      holds = {holds[STAGES-1:1], symbol};
    end
    reset_seen = rst;
    symbol = bc_valid & bc_enable;
    cycle++;
  end

  final begin
    $display("gate check tile %0d (%m): %0d cycles judged, %0d in reset, %0d with symbols, %0d rows written; root and stages opened %b, closed %b; rows opened %h",
             tile_id, cycles_judged, cycles_in_reset, cycles_busy, rows_written, opened, closed, rows_opened);
  end

endmodule

bind bps_tile bps_tile_gate_check u_gate_check (.*);
