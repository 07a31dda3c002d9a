set database $::env(CHECK_DATABASE)
set out $::env(CHECK_OUT)
set platform $::env(PLATFORM_DIR)
if {![file isfile $database]} {
  error "no database $database"
}

read_db $database
suppress_message STA 1212
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    read_liberty [lindex [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*] 0]
  }
}

# Placement estimates stand in for extracted parasitics until a sign-off run has written its own. One
# set of wire values serves both corners.
file mkdir $out/layout $out/parasitics
source $platform/setRC.tcl
estimate_parasitics -placement -spef_file $out/parasitics/SS.spef
file copy -force $out/parasitics/SS.spef $out/parasitics/FF.spef
write_verilog $out/layout/final.v
