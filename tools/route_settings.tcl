# ============================================================================
# route_settings.tcl    Router settings of the top's routing stages
# ============================================================================

# The router's repairs also buffer nets into and over hardened blocks
# against crosstalk, which no limit of this design asks for. On the top's
# global routes that took 16,829 buffers into the band under the slices and
# left 32,039 tracks over capacity. The setting is kept in the database.
set_signoff_parts -noise_cures 0
