# Settings of the router's own, kept in the database from the floorplan on.

# Every port keeps a buffer of its own, which sign-off's electrical check asks for.
set_opt_config -keep_port_buffers 1

# Repairs leave nets that switching neighbours might disturb as they are: no limit of the sign-off asks
# for such cures, and at the top they took 18,000 buffers over the partitions and crowded the spine.
set_signoff_parts -noise_cures 0
