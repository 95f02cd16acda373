`timescale 1ns/1ps

// Bound into every SRAM macro of the workload run. Each rising clock edge is counted by the
// state of the enables on the port that A_BIST_EN selects, so the joint counts are exact.
module sram_access_counts (
  input wire A_CLK,
  input wire A_MEN,
  input wire A_WEN,
  input wire A_REN,
  input wire A_BIST_CLK,
  input wire A_BIST_EN,
  input wire A_BIST_MEN,
  input wire A_BIST_WEN,
  input wire A_BIST_REN
);

  // index {MEN, WEN, REN}
  longint port_edges [8];
  longint bist_edges [8];
  longint unknown_edges;

  initial begin
    foreach (port_edges[state]) begin
      port_edges[state] = 0;
      bist_edges[state] = 0;
    end
    unknown_edges = 0;
  end

  always @(posedge A_CLK) begin
    if (A_BIST_EN === 1'b0 && !$isunknown({A_MEN, A_WEN, A_REN})) begin
      port_edges[{A_MEN, A_WEN, A_REN}] += 1;
    end else if (A_BIST_EN !== 1'b1) begin
      unknown_edges += 1;
    end
  end

  always @(posedge A_BIST_CLK) begin
    if (A_BIST_EN === 1'b1 && !$isunknown({A_BIST_MEN, A_BIST_WEN, A_BIST_REN})) begin
      bist_edges[{A_BIST_MEN, A_BIST_WEN, A_BIST_REN}] += 1;
    end else if (A_BIST_EN !== 1'b0) begin
      unknown_edges += 1;
    end
  end

  final begin
    $display("SRAM ACCESS %m port %0d %0d %0d %0d %0d %0d %0d %0d bist %0d %0d %0d %0d %0d %0d %0d %0d unknown %0d end %0.3f ns",
             port_edges[0], port_edges[1], port_edges[2], port_edges[3],
             port_edges[4], port_edges[5], port_edges[6], port_edges[7],
             bist_edges[0], bist_edges[1], bist_edges[2], bist_edges[3],
             bist_edges[4], bist_edges[5], bist_edges[6], bist_edges[7],
             unknown_edges, $realtime);
  end

endmodule

bind RM_IHPSG13_1P_512x32_c2_bm_bist sram_access_counts u_access_counts (
  .A_CLK(A_CLK), .A_MEN(A_MEN), .A_WEN(A_WEN), .A_REN(A_REN), .A_BIST_CLK(A_BIST_CLK),
  .A_BIST_EN(A_BIST_EN), .A_BIST_MEN(A_BIST_MEN), .A_BIST_WEN(A_BIST_WEN), .A_BIST_REN(A_BIST_REN)
);

bind RM_IHPSG13_1P_512x64_c2_bm_bist sram_access_counts u_access_counts (
  .A_CLK(A_CLK), .A_MEN(A_MEN), .A_WEN(A_WEN), .A_REN(A_REN), .A_BIST_CLK(A_BIST_CLK),
  .A_BIST_EN(A_BIST_EN), .A_BIST_MEN(A_BIST_MEN), .A_BIST_WEN(A_BIST_WEN), .A_BIST_REN(A_BIST_REN)
);

bind RM_IHPSG13_1P_256x16_c2_bm_bist sram_access_counts u_access_counts (
  .A_CLK(A_CLK), .A_MEN(A_MEN), .A_WEN(A_WEN), .A_REN(A_REN), .A_BIST_CLK(A_BIST_CLK),
  .A_BIST_EN(A_BIST_EN), .A_BIST_MEN(A_BIST_MEN), .A_BIST_WEN(A_BIST_WEN), .A_BIST_REN(A_BIST_REN)
);
