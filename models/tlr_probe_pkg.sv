// ----------------------------------------------------------------------------
// tlr_probe_pkg.sv    Access log of the macro and clock-gate models
// ----------------------------------------------------------------------------

// Each macro's model list starts with this file, so it can be read twice
`ifndef TLR_PROBE_PKG_SV
`define TLR_PROBE_PKG_SV

package tlr_probe_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  typedef struct {
    int           unit;
    realtime      at;
    bit           write;
    int           address;
    logic [255:0] data;
  } access_t;

  typedef struct {
    int           unit;
    realtime      at;
  } edge_t;

  // Models register at time zero under their instance path. Nothing is
  // logged until a testbench starts listening, so that other simulations of
  // the models do not fill memory.
  bit      listening = 1'b0;
  string   unit_names [$];
  bit      unit_watched [$];
  access_t accesses [$];
  edge_t   gated_edges [$];

  function automatic int register_unit(string name);
    unit_names.push_back(name);
    unit_watched.push_back(1'b0);
    return unit_names.size() - 1;
  endfunction

  function automatic void log_access(int unit, bit write, int address, logic [255:0] data);
    access_t item;
    if (!listening) return;
    item.unit    = unit;
    item.at      = $realtime;
    item.write   = write;
    item.address = address;
    item.data    = data;
    accesses.push_back(item);
  endfunction

  function automatic void log_gated_edge(int unit);
    edge_t item;
    if (!listening || !unit_watched[unit]) return;
    item.unit = unit;
    item.at   = $realtime;
    gated_edges.push_back(item);
  endfunction

endpackage

`endif
