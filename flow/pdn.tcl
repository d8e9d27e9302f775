# ==============================================================
#  pdn.tcl  Power grid of rails, M8/M9 mesh and macro stacks
# ==============================================================

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# --------------------------------------------------------------
#  Strap pitch
# --------------------------------------------------------------

# Budget 14 mV per rail (2% of 0.7 V), at 1.71 W/mm2 or 2.44 uA/um2, fed
# at one bump per rail in 50 x 50 um along the M9 straps under its 16 um pad.
# The sheet estimate (mesh of M8 and M9 around a point feed) gave 8 mV with
# 0.48 um M9 straps, but the routed F3c layout read 143 mV on VDD, all of it
# at the data macros midway between two bump columns. The estimate of
# flow/grid_solve.tcl (make grid-solve) on the placed F6 design, with only the
# grid changed, puts most of the drop in M9 (run I1):
#
#   M9 straps             M8 straps                           VDD      VSS
#   0.48 um every 6.48    every second rail gap              101 mV   109 mV
#   1.6 um every 5.4      every gap, 0.16 um over macros      39 mV    21 mV
#
# So M8 fills every gap between rails, and M9 is as wide as the bank
# channels allow: every row segment between two macro halos (7.5 um) must be
# crossed by a whole strap of each rail, so pitch and width add up to less
# than 7.5 um (pdngen stopped on the channels with 2.0 um every 6.48, PDN-0179),
# and straps of 1.0 um and more must stand 1.0 um apart. With the straps
# over every macro tied laterally to a strap under a pad (macro grids below)
# the estimate reads 0.9% and 1.3% (run I3), and 1.04% and 1.27% on F12's
# final database with F12's instance power (run I4).

# --------------------------------------------------------------
#  Core grid
# --------------------------------------------------------------

define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# The M8 straps run midway between two rails (the offset is to the strap's
# centre), one in every gap, clear of the stacks on either rail: a strap edge
# 0.095 um from the rail leaves 55 nm to the stack's M8 pad (M8.S.1 wants 40)
# and 95 nm between the cuts (V8.S.1-2 wants 57).
add_pdn_stripe -grid core -layer M8 -width 0.08 -spacing 0.19 -pitch 0.54 -offset 0.135

# The M9 straps run out to the die edge. Ending at the core edge, where the
# outer rails lie half outside, wide straps lost every stack on those rails
# (PDN-0195), and the outer rows of VSS were left unconnected. The offset
# puts a strap under a bump pad within 1.9 um of every data and check macro
# edge that no such strap crosses, so that its halo can hold it (run I3).
add_pdn_stripe -grid core -layer M9 -width 1.7 -spacing 1.0 -pitch 5.4 -offset 1.728 -extend_to_boundary

# One column of cuts on each rail, 0.114 um apart across it for V8. With two
# columns 0.34 um apart, each stack's pads on M3, M5 and M7 spanned 0.38 um
# across the vertical tracks at every rail under a strap, and the detailed
# router left signal wires shorted to those M3 pads among dense registers
# (run F31). A single cut carries a rail's few microamps with little drop.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -cut_pitch {0.34 0.114} -max_columns 1
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# --------------------------------------------------------------
#  Macro grid
# --------------------------------------------------------------

# The supply pins are M4 strips across the macro, 0.384 um apart. The core
# M9 straps reach them by stacks, and M8 straps between the strips carry the
# mesh across the macro. Each strap is 0.16 um wide in the middle of its gap,
# 92 nm from the stack pads on either side.
#
# Each grid covers its macro and a halo that is cleared of the core grid.
# pdngen ends the macro M8 straps inside the macro, so pdn_extend.tcl (run
# after pdngen) carries them across the halo to the last M9 strap of their
# rail in it, and joins the straps of abutting check macros. The halo on the
# side of the nearest strap under a bump pad is wide enough to hold that
# strap (sizes in plan section 14). Elsewhere it is 0.1 um, so that the
# channels and the 4.3 um gaps between stacked macros keep core M8 across two
# straps of each rail. The tag macros' 3.45 um reaches 1.3 um into the rows,
# whose rails then lose their stacks to that one strap.
#
# Halos in um, left, bottom, right and top in the die's axes. The bank and
# the way are joined by "." in a flat netlist and by "/" where synthesis
# keeps the bank module (run F12), so the patterns take either. A macro that
# no pattern matches stops the script, since the default halo of 0.1 um
# would silently leave its straps unfed (run I4).
set macro_halos {
  {*east?g_way*4*.u_data*  *east?g_way*5*.u_data*}   {2.0  0.1  0.1  0.1}
  {*west?g_way*0*.u_data*  *west?g_way*1*.u_data*}   {0.1  0.1  2.0  0.1}
  {*east?g_way*6*.u_data*  *east?g_way*7*.u_data*}   {1.2  0.1  0.1  0.1}
  {*west?g_way*2*.u_data*  *west?g_way*3*.u_data*}   {0.1  0.1  1.2  0.1}
  {*west?g_way*0*.u_check* *west?g_way*1*.u_check*}  {1.4  0.1  0.1  0.1}
  {*east?g_way*4*.u_check* *east?g_way*5*.u_check*}  {0.1  0.1  1.4  0.1}
  {*west?g_way*2*.u_check* *west?g_way*3*.u_check*}  {0.1  0.1  0.1  0.1}
  {*east?g_way*6*.u_check* *east?g_way*7*.u_check*}  {0.1  0.1  0.1  0.1}
  {*u_tag_ram0* *u_tag_ram1*}                        {3.45 0.1  0.1  0.1}
  {*u_tag_ram2* *u_tag_ram3*}                        {0.1  0.1  3.45 0.1}
}
set ::pdn_macro_m8_width 0.16

foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set halo ""
  foreach {patterns sides} $macro_halos {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set halo $sides
      }
    }
  }
  if {$halo eq ""} {
    utl::error FLW 73 "pdn: macro $name matches no halo pattern"
  }
  set ::pdn_macro_halo($name) $halo

  # pdngen reads the instance name as a pattern, so its brackets are escaped
  # once more.
  set grid "macro_[$inst getId]"
  define_pdn_grid -name $grid -voltage_domains CORE -macro -halo $halo -grid_over_boundary \
    -instances [list [string map [list "\\\[" "\\\\\\\[" "\\\]" "\\\\\\\]"] $name]]
  add_pdn_stripe -grid $grid -layer M8 -width $::pdn_macro_m8_width -spacing 0.224 -pitch 0.768 -offset 0.24

  # Two columns of cuts here too: across a whole 1.6 um strap the stacks' M7
  # pads broke the deck's 640 nm limit on the horizontal width of M7 (M7.W.2,
  # run F8).
  add_pdn_connect -grid $grid -layers {M4 M9} -cut_pitch {0.34 0.114} -max_columns 2
  add_pdn_connect -grid $grid -layers {M8 M9} -cut_pitch 0.114
}
