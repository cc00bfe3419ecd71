# End of global placement: the logic is free again
# The setting is kept in the database, so it is taken off before the step writes it, and the
# repairs of the later steps may rebuild logic as before.
set_opt_config -keep_logic 0
