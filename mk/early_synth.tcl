yosys -import

set top $::env(TOP)
set libs $::env(LIB_DIR)
set macros /opt/orfs/flow/platforms/asap7/lib/NLDM

# LIBRARIES
foreach lib [glob $libs/*.lib] {
    read_liberty -lib $lib
}
read_liberty -lib $macros/fakeram_256x128.lib
read_liberty -lib $macros/fakeregfile_64x64.lib

# ELABORATION
# At the top, each partition becomes a black box of its own module name. Slang names every instance's module
# apart, so the copies are mapped back onto one name.
if {[info exists ::env(PARTITIONS)]} {
    read_slang {*}$::env(FILES) --top $top --keep-hierarchy
    foreach {module instances} $::env(PARTITIONS) {
        set first "$module\$$top.[lindex $instances 0]"
        blackbox $first
        yosys rename $first $module
        foreach instance $instances {
            chtype -map "$module\$$top.$instance" $module
        }
    }
} else {
    read_slang {*}$::env(FILES) --top $top
}
hierarchy -top $top

# SYNTHESIS
synth -flatten -top $top
chformal -remove
delete {t:$print}
yosys rename -wire
opt -purge

# MAPPING
dfflibmap -liberty [glob $libs/*_SEQ_*.lib] -dont_use *DFFHQx4*
opt
setundef -zero
abc {*}[concat {*}[lmap lib [glob $libs/*_{AO,INVBUF,OA,SIMPLE}_*.lib] {list -liberty $lib}]] -dont_use *x1p*_ASAP7* -dont_use *xp*_ASAP7*
splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_R H -locell TIELOx1_ASAP7_75t_R L
insbuf -buf BUFx2_ASAP7_75t_R A Y
opt_clean -purge
stat
write_verilog -noattr -noexpr -nohex -nodec $::env(OUT)
