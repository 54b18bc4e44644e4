# klayout draws a placed database from its DEF and the kit's LEFs
set platform_dir /opt/orfs/flow/platforms/asap7
set database $::env(PICTURE_DB)
set picture $::env(PICTURE)
read_db $database

set lefs [list $platform_dir/lef/asap7_tech_1x_201209.lef]
foreach vt {L R SL} {
  lappend lefs $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach view [expr {[info exists ::env(EXTRA_LEFS)] ? $::env(EXTRA_LEFS) : {}}] {
  lappend lefs $view
}
set def [file rootname $picture].def
write_def $def
exec python3 $::env(PROJECT_ROOT)/flow/rcu_top/picture.py [join $lefs] $def $picture >@ stdout 2>@ stderr
