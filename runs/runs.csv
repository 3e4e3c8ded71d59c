run,rtl,netlist,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,utilization_pct,record
p1,working tree after ece7d65,units and ddc_channel kept; medium effort,place,-62.5,-7684.7,,,,,63.6,place_first.rst
p2,working tree after ece7d65,units and ddc_channel kept; high effort; setup repair,place,-42.1,-98.4,,,,,,place_first.rst
p3,working tree after d5cbb86,units kept; ddc_channel flat; high effort,place,-9.4,-43.3,,0.0989,,30821,63,place_first.rst
p4,working tree after a6db2b9,as p3,place,5.5,0.0,,,,,,place_first.rst
p5,working tree after 6ea4c1b,as p3,place,-59.5,-2073.8,,0.0995,,30780,63,place_first.rst
p6,working tree after 6ea4c1b,as p3; layout effort high,place,-84.6,-3122.7,,0.0991,,30934,63,place_first.rst
p7,working tree after 1e0e81b,as p3,place,-8.2,-181.8,,0.0985,,30917,63,place_first.rst
p8,54c0299,as p3,place,-14.1,-392.4,,0.0993,,30984,63.2,place_first.rst
c1,54c0299,as p3,cts,-547.2,-431144.2,0.9,,,,,cts_first.rst
p9,54c0299,as p3; functional scan ports given the whole cycle,place,-14.9,-418.9,,,,,,place_first.rst
p10,13eb04d,CHANNELS = 3; rows replanned for 30 macros,place,0.15,0.0,,0.0987,,23316,62.2,place_three.rst
p11,c1a9cba,as p10,place,-816.4,-818.8,,,,,,place_three.rst
p12,c1a9cba,as p10; frame_valid reset gate excepted,place,12.1,0.0,,0.0999,,23584,63.0,place_three.rst
p13,ecf6375,as p10; frame_valid gated by the reset pin,place,14.0,0.0,,0.0996,,23331,62.0,place_three.rst
c10,c1a9cba,as p12; planned trees in the flow's stage,cts,12.4,0.0,10.0,,,,,cts_in_flow.rst
