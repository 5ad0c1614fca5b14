run,date,commit,stage,setup_wns_func_slow_ns,setup_tns_func_slow_ns,hold_ws_fast_ns,overflow,drc,cell_area_um2,cells,record
first_placement,2026-12-23,c995762~,place,-0.254,-1.089,-0.103 (ideal clocks),0,not run,419740,22025,2026-12-23-first-synthesis-and-placement.rst
