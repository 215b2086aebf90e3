name,figure,value
hydra_pair,cell_area_um2,128.596
hydra_pair,core_area_um2,117226
hydra_pair,die_area_um2,118941
hydra_pair,excepted_endpoints,160
hydra_pair,exceptions,12
hydra_pair,hold_slack_ns,-0.289482
hydra_pair,max_delays_ns,12.8125
hydra_pair,period_ns,0.9375
hydra_pair,power_mw,70.3572
hydra_pair,setup_slack_ns,-0.27271
hydra_pair,synth_cells,0
hydra_pair,timed_endpoints,2216
hydra_pair,wire_length_um,11894.2
hydra_sme,bench_passthrough_cycles,3
hydra_sme,bench_pixel_rate_mpix_s,266.67
hydra_sme,bench_writeback_cycles,18858
hydra_sme,cell_area_um2,12692.9
hydra_sme,core_area_um2,51726.7
hydra_sme,die_area_um2,52741.1
hydra_sme,excepted_endpoints,213
hydra_sme,exceptions,9
hydra_sme,hold_slack_ns,0.005104
hydra_sme,max_delays_ns,12.6025
hydra_sme,period_ns,0.9375
hydra_sme,power_mw,35.1237
hydra_sme,setup_slack_ns,0.016059
hydra_sme,synth_cells,66730
hydra_sme,timed_endpoints,70839
hydra_sme,wire_length_um,547923
