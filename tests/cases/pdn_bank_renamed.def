# Macros of the F12 floorplan with the banks renamed u_east_bank and
# u_west_bank, for flow/pdn.tcl: no halo pattern matches their names, and
# the script must stop with FLW-0073 rather than give them the default halo.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN l2c_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 308772 237600 ) ;
ROW ROW_0 asap7sc7p5t 2808 2160 FS DO 5614 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2808 2430 N DO 5614 BY 1 STEP 54 0 ;
COMPONENTS 20 ;
- u_east_bank/g_way\[4\].u_check.u_macro fakeram7_256x32 + FIXED ( 252450 44160 ) FN ;
- u_east_bank/g_way\[4\].u_data.u_macro fakeram7_256x256 + FIXED ( 272700 2160 ) N ;
- u_east_bank/g_way\[5\].u_check.u_macro fakeram7_256x32 + FIXED ( 252450 90480 ) FN ;
- u_east_bank/g_way\[5\].u_data.u_macro fakeram7_256x256 + FIXED ( 272700 90480 ) N ;
- u_east_bank/g_way\[6\].u_check.u_macro fakeram7_256x32 + FIXED ( 244080 44160 ) N ;
- u_east_bank/g_way\[6\].u_data.u_macro fakeram7_256x256 + FIXED ( 198990 2160 ) FN ;
- u_east_bank/g_way\[7\].u_check.u_macro fakeram7_256x32 + FIXED ( 244080 90480 ) N ;
- u_east_bank/g_way\[7\].u_data.u_macro fakeram7_256x256 + FIXED ( 198990 90480 ) FN ;
- u_west_bank/g_way\[0\].u_check.u_macro fakeram7_256x32 + FIXED ( 47952 44160 ) N ;
- u_west_bank/g_way\[0\].u_data.u_macro fakeram7_256x256 + FIXED ( 2808 2160 ) FN ;
- u_west_bank/g_way\[1\].u_check.u_macro fakeram7_256x32 + FIXED ( 47952 90480 ) N ;
- u_west_bank/g_way\[1\].u_data.u_macro fakeram7_256x256 + FIXED ( 2808 90480 ) FN ;
- u_west_bank/g_way\[2\].u_check.u_macro fakeram7_256x32 + FIXED ( 56322 44160 ) FN ;
- u_west_bank/g_way\[2\].u_data.u_macro fakeram7_256x256 + FIXED ( 76572 2160 ) N ;
- u_west_bank/g_way\[3\].u_check.u_macro fakeram7_256x32 + FIXED ( 56322 90480 ) FN ;
- u_west_bank/g_way\[3\].u_data.u_macro fakeram7_256x256 + FIXED ( 76572 90480 ) N ;
- u_tag_ram0.u_macro fakeram7_128x64 + FIXED ( 98766 187920 ) FN ;
- u_tag_ram1.u_macro fakeram7_128x64 + FIXED ( 98766 213840 ) FN ;
- u_tag_ram2.u_macro fakeram7_128x64 + FIXED ( 193266 187920 ) N ;
- u_tag_ram3.u_macro fakeram7_128x64 + FIXED ( 193266 213840 ) N ;
END COMPONENTS
END DESIGN
