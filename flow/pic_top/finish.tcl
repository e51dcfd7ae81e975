# fillers of every threshold, so that each gap takes its neighbours' implant
set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
set cell_gds asap7sc7p5t_28_*_220121a.gds

# The memories have no layout, and the sensor's comes later from its own team, so all three keep
# their abstracts in the GDS.
set gds_allow_empty {fake.*|td_sensor}
