# ============================================================================
# prove.sh : Yosys equivalence of a module against its frozen copy
# ============================================================================

# prove OUT NAME MODULE GOLD_FILES GATE_FILES
# Yosys matches the two modules' registers by name and proves every
# register input equal (equiv_simple, then equiv_induct). Files that both
# sides share go with the gold side only. A clock gate's latch has no SAT
# model, so async2sync turns it into logic on both sides alike.
prove() {
    local out=$1 name=$2 module=$3 gold=$4 gate=$5
    cat > "$out/$name.ys" <<YS
read_verilog $gold
rename $module gold
read_verilog $gate
rename $module gate
hierarchy -check
setattr -mod -unset keep_hierarchy *
proc; flatten; async2sync; opt_clean
equiv_make gold gate equiv
hierarchy -top equiv
equiv_simple -seq 2
equiv_induct
equiv_status -assert
YS
    yosys -q -l "$out/$name.log" "$out/$name.ys" > /dev/null 2>&1 \
        && grep -q "Equivalence successfully proven" "$out/$name.log"
}
