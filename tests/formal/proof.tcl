# ============================================================================
# proof.tcl : shared steps of the mutant and contract proofs
# ============================================================================

# FORMAL_OUT names the folder for generated files. Every step stops the
# script on failure, so yosys exits with an error.
set out $::env(FORMAL_OUT)
file mkdir $out

set cell_model tests/formal/sdlclkp_model.sv

# Files of a proof are named after its script
proc output {suffix} {
    global out
    return $out/[file rootname [file tail [info script]]]_$suffix
}

# Mutant of an RTL module, written as MODULE_mutant; returns its file
proc mutant {kind source module place} {
    set target [output mutant.sv]
    exec python3 tests/formal/mutant.py $kind $source $module $place $target
    return $target
}

# Netlist for sat: one clock, gated flops as enable flops, no latch left.
# With "shared", registers with the same inputs in the original and the
# mutant are shared by opt, and so start alike; every other register starts
# free. The keep attributes, which only hold copies apart in synthesis, are
# dropped for that.
proc prepare {top files {sharing ""}} {
    global cell_model
    yosys read_slang {*}$files $cell_model --top $top
    yosys proc
    yosys flatten
    if {$sharing eq "shared"} {
        yosys setattr -unset keep
    }
    yosys opt_clean
    yosys formalff -declockgate
    yosys opt_clean

    # a latch left here is a clock gate that formalff did not take
    yosys select -assert-none {t:$dlatch*}

    yosys async2sync
    yosys chformal -lower
    yosys opt -mux_undef

    # sat takes every flop as clocked once a step, so all must be on clk_core
    yosys select -assert-none t:* {t:$*} %d
    yosys select -assert-none {t:$ff} {t:$_*} {t:$adff*} {t:$aldff*} {t:$dffsr*}
    yosys select -assert-none t:*dff* w:clk_core {%co1:+[CLK]} %d
    yosys stat
}

# Temporal induction up to the given length. An induction that does not
# close by then fails, and so does a solver time-out.
proc prove {length} {
    file delete [output counterexample.vcd]
    yosys sat -tempinduct -prove-asserts -set-assumes -maxsteps $length -timeout 60 -verify \
        -show-inputs -dump_vcd [output counterexample.vcd]
}

# A bounded run under the same assumptions must reach the signal, so the
# assumptions admit the traces that the proof is about.
proc witness {signal steps} {
    yosys sat -seq $steps -set-assumes -prove $signal 0 -timeout 60 -falsify -show $signal \
        -show-inputs -dump_vcd [output witness.vcd]
}
