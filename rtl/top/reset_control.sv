// =============================================================================
// reset_control.sv : reset synchronizers, partition and fabric copies, control-port guard
// =============================================================================

module reset_control (
  input  logic       core_clk,
  input  logic       axi_clk,
  input  logic       core_rst_n,
  input  logic       axi_rst_n,
  output logic       core_reset_n,
  output logic [7:0] lane_reset_n,
  output logic [3:0] fabric_reset_n,
  output logic       axi_reset_n,
  output logic       axi_port_open,
  output logic       ctrl_reset_pending
);

  logic       core_sync_n;
  logic       core_stage_n;
  logic       axi_sync_n;
  logic       axi_stage_n;
  logic [2:0] core_running;
  logic [2:0] restart_count;
  logic       restart_done;
  logic [1:0] axi_sync_core_n;
  logic       ctrl_stale;

  // ---------------------------------------------------------------------------
  // Core domain
  // ---------------------------------------------------------------------------
  reset_synchronizer u_core_sync (
    .clk         (core_clk),
    .async_rst_n (core_rst_n),
    .sync_rst_n  (core_sync_n)
  );

  always_ff @(posedge core_clk) begin
    core_stage_n <= core_sync_n;
  end

  // Kept apart from the fabric copies below, which load the same value
  (* keep *)
  always_ff @(posedge core_clk) begin
    core_reset_n <= core_stage_n;
  end

  // One copy a partition, placed at its reset pin. The copies are equal
  // registers, so they are kept from being merged into one.
  for (genvar k = 0; k < 8; k++) begin : g_lane_copy
    (* keep *)
    always_ff @(posedge core_clk) begin
      lane_reset_n[k] <= core_reset_n;
    end
  end

  // One copy a fabric slot, equal to core_reset_n in every cycle, so that
  // each slot's 121 registers are reset from a register beside them rather
  // than through the tree of core_reset_n. Kept from being merged like the
  // partition copies.
  for (genvar k = 0; k < 4; k++) begin : g_fabric_copy
    (* keep *)
    always_ff @(posedge core_clk) begin
      fabric_reset_n[k] <= core_stage_n;
    end
  end

  // ---------------------------------------------------------------------------
  // Control domain
  // ---------------------------------------------------------------------------
  reset_synchronizer u_axi_sync (
    .clk         (axi_clk),
    .async_rst_n (axi_rst_n),
    .sync_rst_n  (axi_sync_n)
  );

  always_ff @(posedge axi_clk) begin
    axi_stage_n <= axi_sync_n;
    axi_reset_n <= axi_stage_n;
  end

  // ---------------------------------------------------------------------------
  // Control port after a core reset
  // ---------------------------------------------------------------------------
  // axi_clk stops while the core is in reset, so an axi_rst_n asserted
  // meanwhile resets the control domain only at the third axi_clk edge
  // after the restart. The port therefore takes no request at the first
  // three edges after a core reset. After a reset in traffic the last
  // axi_clk edge before the stop comes after core_stage_n has fallen, so it
  // loads a 0 here. At power-up no axi_clk edge need come during the reset,
  // and the port may open earlier; the master is then held in reset up to
  // the third edge.
  always_ff @(posedge axi_clk) begin
    core_running <= {core_running[1:0], core_stage_n};
  end

  assign axi_port_open = &core_running;

  // ---------------------------------------------------------------------------
  // CTRL in the lanes after a reset of both domains
  // ---------------------------------------------------------------------------
  // A control-port reset that falls within a core reset reaches CTRL only at
  // the third axi_clk edge after the restart, six core_clk edges after
  // core_reset_n rises, while the lanes take words from the second.
  // ctrl_stale records, while the core is in reset, that some stage of the
  // control domain's reset is low. The synchronizer's output falls without
  // a clock, so the core domain reads it through two registers of its own.
  // restart_count, which the core reset clears, counts the six edges, and
  // until they have passed the lanes read CTRL's reset value in place of
  // CTRL. The override is registered once on its way to the lanes: it acts
  // on the words taken at the second to the seventh edge after
  // core_reset_n rises, and CTRL holds its reset value from the sixth. A
  // control-port reset that falls after the release acts on the lanes only
  // through CTRL.
  always_ff @(posedge core_clk) begin
    axi_sync_core_n <= {axi_sync_core_n[0], axi_sync_n};
  end

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      ctrl_stale <= !(axi_sync_core_n[1] && axi_stage_n && axi_reset_n);
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      restart_count <= '0;
    end else if (restart_count != 3'd6) begin
      restart_count <= restart_count + 3'd1;
    end
  end

  assign restart_done = (restart_count == 3'd6);

  always_ff @(posedge core_clk) begin
    ctrl_reset_pending <= ctrl_stale && core_reset_n && !restart_done;
  end

endmodule
