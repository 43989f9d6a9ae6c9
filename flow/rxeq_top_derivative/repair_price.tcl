# REPAIR PRICE
# The engines' paths from the slots into the gradient unit lose about 30 ps
# between the clock tree and the extracted routes. At the default price the
# repairs stopped with them 10 to 22 ps short while a third of the band was
# free (run O9), so here they may spend more area on a picosecond and run
# more rounds. The settings are stored in the design for the later stages.
set_opt_config -effort high -area_per_period 10
