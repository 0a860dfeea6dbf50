# ----------------------------------------------------------------------
# synth.tcl
# Yosys synthesis of one partition to LVT cells
# ----------------------------------------------------------------------

yosys -import

set design    $::env(DESIGN)
set out_dir   $::env(STAGE_DIR)
set period    $::env(CLOCK_PERIOD)

set dont_use {}
foreach pattern $::env(DONT_USE) {
  lappend dont_use -dont_use $pattern
}

# ----------------------------------------------------------------------
# Read
# ----------------------------------------------------------------------

# Macros and the clock gate cell stay black boxes
foreach lib [concat $::env(SS_LVT_LIBS) $::env(MACRO_LIBS)] {
  read_liberty -lib $lib
}

# Registers only: the SRAMs are macros, and arrays on gated clocks cannot
# be mapped as memories
read_slang -D SYNTHESIS --ignore-assertions --no-implicit-memories \
  --top $design {*}$::env(RTL_FILES)
hierarchy -check -top $design

# Registers whose signal carries the keep attribute are not merged. The
# frontend makes a register with an asynchronous reset an $aldff.
setattr -set keep 1 w:* a:keep %i %ci1 t:\$dff t:\$aldff %u %i

# ----------------------------------------------------------------------
# Generic synthesis
# ----------------------------------------------------------------------

synth -flatten -top $design -noabc
opt -purge

# Registers take the name of the signal they hold
yosys rename -wire -suffix _reg t:*DFF*

# Synchronizer flops stay plain flops when scan is inserted
tee -q -o $out_dir/sync_flops.txt select -list \
  t:*DFF* a:src=*fsc_sync.sv* a:src=*fsc_reset_sync.sv* %u %i

# ----------------------------------------------------------------------
# Mapping
# ----------------------------------------------------------------------

dfflibmap -liberty $::env(SS_SEQ_LIB) {*}$dont_use
opt

set constraints [open $out_dir/abc.constr w]
puts $constraints "set_driving_cell BUFx2_ASAP7_75t_L"
puts $constraints "set_load 3.0"
close $constraints

set liberty {}
foreach lib $::env(SS_LVT_LIBS) {
  lappend liberty -liberty $lib
}
# ABC maps each cone against the whole period and sees a macro's output
# arrive at time zero, so a cone that starts at an SRAM's read data (240
# ps of clock-to-output at SS) or ends at its inputs (50 ps of setup) is
# recovered for area wherever it fits the period on ABC's own count: the
# slice's 300-bit key compare came out as a chain of seven OR4 and OR5
# cells behind the read data's first bit (run 86: -118.7 ps). The cones
# that SYNTH_DELAY_CONES names (a source file and a delay target in ps,
# in pairs) are mapped first, on their own, with that target, which takes
# them to their shortest depth; the rest is then mapped with the period.
if {[info exists ::env(SYNTH_DELAY_CONES)]} {
  foreach {source target} $::env(SYNTH_DELAY_CONES) {
    set count_file $out_dir/cone_[file rootname $source].txt
    tee -q -o $count_file select -count t:\$_*_ a:src=*/$source:* %i
    set count_text [exec cat $count_file]
    if {![regexp {([0-9]+) objects} $count_text -> count] || $count == 0} {
      error "synth.tcl: the delay cone $source selects no gate"
    }
    puts "delay cone $source: $count gates, mapped to $target ps"
    abc -D $target -constr $out_dir/abc.constr {*}$liberty {*}$dont_use t:\$_*_ a:src=*/$source:* %i
  }
}
abc -D $period -constr $out_dir/abc.constr {*}$liberty {*}$dont_use

setundef -zero
splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y
opt_clean -purge

# ----------------------------------------------------------------------
# Reports and netlist
# ----------------------------------------------------------------------

set area_libs $liberty
foreach lib $::env(MACRO_LIBS) {
  lappend area_libs -liberty $lib
}
tee -o $out_dir/check.rpt check -assert -mapped
tee -o $out_dir/stat.rpt stat {*}$area_libs

write_verilog -noattr -noexpr -nohex -nodec $out_dir/$design.v
