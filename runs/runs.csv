run,date,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,cells,commit,note
001,2026-12-25,ifm_lane,synth,-32,,,,,5408.3,36549,a9c30ed-dirty,MEDIAN_TAPS=15 (RTL default); timing is the synthesis estimate
001,2026-12-25,ifm_lane,synth,-32,,,,,5348.5,36015,a9c30ed-dirty,MEDIAN_TAPS=11; chosen: nearest 25000 cells of 11 to 21
001,2026-12-25,ifm_lane,synth,-35,,,,,5538.8,37656,a9c30ed-dirty,MEDIAN_TAPS=21
002,2026-12-25,ifm_lane,place,-78.9,-100954.3,-40.8,,,6420.6,40101,a9c30ed-dirty,scan_en timed in one cycle to 7800 SE pins
002,2026-12-25,ifm_lane,place,0.0,0.0,-35.0,,,6319.1,38910,a9c30ed-dirty,scan_en setup over ten cycles; worst setup slack +39.6
003,2026-12-25,ifm_lane,place,0.0,0.0,-35.6,,,6335.0,38945,a9c30ed-dirty,bank check derate 1.10 both ways and clock driver; worst setup slack +30.0
003,2026-12-25,ifm_lane,dplace,0.0,0.0,5.0,0,,6426.1,39967,a9c30ed-dirty,repair at SS only with ideal clocks; worst setup slack +49.8; FF hold -13.3
004,2026-12-25,ifm_lane,dplace,0.0,0.0,5.3,0,,6464.2,40326,a9c30ed-dirty,hold repaired at SS and FF; worst setup slack +56.4; overflow after global route
101,2026-12-25,ifm_top,floorplan,,,,,,,13728,1c06631-dirty,die 392 x 334 um from 188 x 112.05 um partitions; notch 78.4 x 83.5 um; channels 11.98 um; supply nets connected
102,2026-12-25,ifm_top,dplace,-911.4,-906416.1,7.8,,,7932.1,56257,1c06631-dirty,stand-in abstract 188 x 85 um; three unit regions (dealer and collector held east of x 234 um)
102,2026-12-25,ifm_top,dplace,-266.4,-50581.7,5.2,,,3692.6,23598,1c06631-dirty,stand-in abstract; regions for the spine units only
102,2026-12-25,ifm_top,dplace,0.0,0.0,5.0,,,3148.9,20353,1c06631-dirty,stand-in abstract; no unit regions; worst setup slack +69.6; chosen
103,2026-12-25,ifm_top,place,0.0,0.0,-12.4,,,3017.8,20026,1c06631-dirty,partition abstract of the placed lane; worst setup slack +33.5
103,2026-12-25,ifm_top,dplace,0.0,0.0,5.2,0,,3031.6,19667,1c06631-dirty,repair at SS with ideal clocks; worst setup slack +92.1; early sign-off of constraints and taps passes once scan and shift port budgets are listed
104,2026-12-25,ifm_top,place,0.0,0.0,-13.4,,,3140.1,21188,1c06631-dirty,partition abstract 210 x 100.44 um; die 436 x 303 um; notch 87.2 x 75.75 um; worst setup slack +21.1
104,2026-12-25,ifm_top,dplace,0.0,0.0,5.0,0,,3091.5,20614,1c06631-dirty,repair at SS with ideal clocks; worst setup slack +92.8
005,2026-12-25,ifm_lane,dplace,0.0,0.0,5.4,0,,6432.2,40283,9b49399-dirty,outline 210 x 100.44 um for a die of about 1.5 to 1; sign-off func mode holds scan_en at 0; worst setup slack +47.8
105,2026-12-25,ifm_top,dplace,0.0,0.0,5.0,0,,2914.2,19529,1c06631-dirty,hold repaired at SS and FF (FF hold before -5.6 ps at tile_ and reg_ inputs); worst setup slack +79.0; FF hold +5.0
