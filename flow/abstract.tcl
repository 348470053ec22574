# ----------------------------------------------------------------------------
# abstract.tcl
# Abstract LEF of a routed database
# ----------------------------------------------------------------------------

set_thread_count $::env(TSO_THREADS)
read_db $::env(VIEWS_DB)

# Each layer that holds a shape is blocked over the whole block, so that a
# top level routes over it on M8 and M9 only and joins the M7 supply pins
# from above.
write_abstract_lef -bloat_occupied_layers $::env(VIEWS_OUT)/tso.lef
