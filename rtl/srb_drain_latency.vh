// Drain latency of srb_part: cycles from the edge that samples drain_valid at the partition's
// port to the edge that samples drain_data_valid high. The partition's pipeline makes it and
// the bench checks it; srb_top counts its readout FIFO credit with it. This file is its only
// source.
`ifndef SRB_DRAIN_LATENCY_VH
`define SRB_DRAIN_LATENCY_VH
`define SRB_DRAIN_LATENCY 5
`endif
