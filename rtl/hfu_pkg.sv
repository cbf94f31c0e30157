// Sizes shared by the top and the partitions.
package hfu_pkg;

  localparam int QUEUE_DEPTH = 14;   // entries per source queue in each bank, 4 to 16

endpackage
