// Sizes shared by every unit of the ring-search engine.
package rse_pkg;

  localparam int LANES = 6;        // candidate lanes, also seeds per event
  localparam int MAX_HITS = 64;    // stored hits per event
  localparam int MAX_CLUSTERS = 16;
  localparam int MAX_RINGS = 4;
  localparam int TABLE_SIZE = 65;  // posterior table, indexed by hits counted
  localparam int LATENCY = 352;    // trailer to result beat 0
  localparam int INTERVAL = 360;   // trailer to trailer

endpackage
