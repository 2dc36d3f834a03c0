run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,utilization_pct,record,change
bank-p1,vtep_bank,placed,-65.9,-4916.9,-0.4,-,-,1817.4,51.56,bank-p2-sram-flip.rst,first run with SRAMs MY and R0 (read pins at the south edge) and pins spread by bit
bank-p2,vtep_bank,placed,12.3,0.0,-0.5,-,-,1755.2,51.14,bank-p2-sram-flip.rst,SRAMs flipped to R180 and MX with the response pins at the middle of the edge
bank-p3,vtep_bank,placed,12.3,0.0,-0.5,-,-,1766.0,51.21,bank-p3-scan-enable.rst,scan_en buffered with its case analysis lifted during repair_design
bank-p4,vtep_bank,placed,-7.8,-19.9,-0.4,-,-,-,51.33,bank-p5-placer-slack.rst,placer net weights raised (rejected)
bank-p5,vtep_bank,placed,48.0,0.0,-0.5,-,-,1756.4,51.15,bank-p5-placer-slack.rst,scan_in left out of the placer's timing until the chain is stitched
bank-p6,vtep_bank,placed,60.5,0.0,-0.5,-,-,1760.7,51.17,bank-p6-second-repair.rst,second setup repair from legal positions
bank-p7,vtep_bank,placed,54.6,0.0,-0.4,-,-,1757.5,51.87,bank-p7-core-size.rst,core sized from the measured growth of 8%
