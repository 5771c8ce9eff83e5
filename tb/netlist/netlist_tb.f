../macros/fakeram_256x128.sv
../macros/fakeram7_64x256.sv
../macros/fakeregfile_128x64.sv
+incdir+..
../tb_flit_pkg.sv
../tb_scoreboard.sv
../tb_link_partner.sv
../tb_tx_monitor.sv
../tb_emulator.sv
clock_watch.sv
netlist_tb.sv
