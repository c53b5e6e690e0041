# ----------------------------------------------------------------------------
# synth_names.tcl  Register arrays kept under their RTL names
# ----------------------------------------------------------------------------

# Unpacked arrays
# read_slang makes a memory of every unpacked array. Mapped here, ahead of
# the memory pass, each word keeps its own name; that pass would merge and
# widen the ports, and replay_word[1] came out as bits 15:8 of replay_word[0].
# Arrays mapped here are no longer seen by the SYNTH_MEMORY_MAX_BITS check.
memory_collect
memory_map
