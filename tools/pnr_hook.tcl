# Timing, repair and reports aim at sign-off's reading of the placed design.
set_signoff_aim -placed
