#!/usr/bin/env tclsh
# =============================================================================
# sim_cells.tcl  Cell models for gate-level simulation
# =============================================================================
# tclsh sim_cells.tcl KIT_VERILOG_DIR OUT_DIR

lassign $argv kit_dir out_dir
file mkdir $out_dir
set flavors {R L SL}

# -----------------------------------------------------------------------------
# Combinational cells
# -----------------------------------------------------------------------------
# The kit ships RVT models only. The LVT and SLVT cells have the same
# functions, so their models are the RVT ones under the other suffix.
set groups {AO_RVT_TT_201020 INVBUF_RVT_TT_201020 OA_RVT_TT_201020 SIMPLE_RVT_TT_201020}
set listing [open $out_dir/cells.f w]
foreach group $groups {
    set path $kit_dir/asap7sc7p5t_$group.v
    if {![file exists $path]} {
        puts stderr "sim_cells: no kit model $path"
        exit 1
    }
    set channel [open $path]
    set text [read $channel]
    close $channel
    regsub -all {specify.*?endspecify} $text {} text
    foreach flavor $flavors {
        set copy $text
        if {$flavor ne "R"} {
            regsub -all {_ASAP7_75t_R\M} $copy "_ASAP7_75t_$flavor" copy
            regsub -all {_udp_def_} $copy "_udp_def_${flavor}_" copy
            regsub -all {\maltos_} $copy "altos_${flavor}_" copy
        }
        set name [string map [list RVT_TT_201020 $flavor] $group]
        set channel [open $out_dir/$name.v w]
        puts -nonewline $channel $copy
        close $channel
        puts $listing $out_dir/$name.v
    }
}

# -----------------------------------------------------------------------------
# Flops, latches and clock gates
# -----------------------------------------------------------------------------
# Every register output changes 20 ps after its clock edge, so that a flop
# behind a clock gate or clock buffers still samples the value from before the
# edge. At zero delay that would depend on the simulator's event order.
set sequential {
// Behaviour of the kit's flops and clock gates with a clock-to-output delay.
// An unknown clock edge makes the output unknown unless it would not change.
`timescale 1ns/1ps

module tlr_check_flop #(parameter bit RISING = 1, parameter bit INVERT = 1) (
  output reg Q,
  input      D,
  input      CLK,
  input      CLEAR,
  input      PRESET
);
  reg last;
  wire next = INVERT ? ~D : D;
  wire reset_value = INVERT ? 1'b1 : 1'b0;
  initial last = 1'bx;
  always @(CLK or CLEAR or PRESET) begin
    if (CLEAR === 1'b1 && PRESET === 1'b1)
      Q <= #0.02 1'bx;
    else if (CLEAR === 1'b1)
      Q <= #0.02 reset_value;
    else if (PRESET === 1'b1)
      Q <= #0.02 ~reset_value;
    else if (CLEAR !== 1'b0 || PRESET !== 1'b0)
      Q <= #0.02 1'bx;
    else if (RISING ? (last === 1'b0 && CLK === 1'b1) : (last === 1'b1 && CLK === 1'b0))
      Q <= #0.02 next;
    else if (CLK !== last && (CLK === 1'bx || last === 1'bx || CLK === 1'bz))
      Q <= #0.02 (Q === next) ? Q : 1'bx;
    last = CLK;
  end
endmodule

module tlr_check_latch #(parameter bit HIGH = 1) (
  output reg Q,
  input      D,
  input      CLK
);
  always @(CLK or D) begin
    if (CLK === HIGH)
      Q <= #0.02 D;
    else if (CLK !== ~HIGH && Q !== D)
      Q <= #0.02 1'bx;
  end
endmodule
}

# Clock gates pass the clock at zero delay, as a clock buffer does.
set gate_body {
module %s (output GCLK, input ENA, input SE, input CLK);
  reg enable;
  always @(CLK or ENA or SE) begin
    if (CLK === 1'b0)
      enable = ENA | SE;
    else if (CLK !== 1'b1 && enable !== (ENA | SE))
      enable = 1'bx;
  end
  assign GCLK = CLK & enable;
endmodule
}

set gates {ICGx1 ICGx2 ICGx2p67DC ICGx3 ICGx4DC ICGx4 ICGx5 ICGx5p33DC ICGx6p67DC ICGx8DC}
set channel [open $out_dir/sequential.v w]
puts $channel $sequential
foreach flavor $flavors {
    set suffix _ASAP7_75t_$flavor
    foreach drive {1 2 3} {
        puts $channel "module DFFHQNx$drive$suffix (output QN, input D, input CLK);\n  tlr_check_flop #(1, 1) u (QN, D, CLK, 1'b0, 1'b0);\nendmodule"
        puts $channel "module DFFLQNx$drive$suffix (output QN, input D, input CLK);\n  tlr_check_flop #(0, 1) u (QN, D, CLK, 1'b0, 1'b0);\nendmodule"
        puts $channel "module DHLx$drive$suffix (output Q, input D, input CLK);\n  tlr_check_latch #(1) u (Q, D, CLK);\nendmodule"
        puts $channel "module DLLx$drive$suffix (output Q, input D, input CLK);\n  tlr_check_latch #(0) u (Q, D, CLK);\nendmodule"
    }
    puts $channel "module DFFHQx4$suffix (output Q, input D, input CLK);\n  tlr_check_flop #(1, 0) u (Q, D, CLK, 1'b0, 1'b0);\nendmodule"
    puts $channel "module DFFLQx4$suffix (output Q, input D, input CLK);\n  tlr_check_flop #(0, 0) u (Q, D, CLK, 1'b0, 1'b0);\nendmodule"
    foreach drive {1 2 3 4} {
        puts $channel "module SDFHx$drive$suffix (output QN, input D, input SE, input SI, input CLK);\n  tlr_check_flop #(1, 1) u (QN, SE ? SI : D, CLK, 1'b0, 1'b0);\nendmodule"
        puts $channel "module SDFLx$drive$suffix (output QN, input D, input SE, input SI, input CLK);\n  tlr_check_flop #(0, 1) u (QN, SE ? SI : D, CLK, 1'b0, 1'b0);\nendmodule"
    }
    puts $channel "module DFFASRHQNx1$suffix (output QN, input D, input RESETN, input SETN, input CLK);\n  tlr_check_flop #(1, 1) u (QN, D, CLK, ~RESETN, ~SETN);\nendmodule"
    foreach gate $gates {
        puts $channel [format $gate_body $gate$suffix]
    }
}
close $channel
puts $listing $out_dir/sequential.v
close $listing
