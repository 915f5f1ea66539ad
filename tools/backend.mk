# CLOCK TREE BOUNDS
# The layout tool's tree builder spends skew on timing unless bounded, and
# takes its slew aim from these options rather than from the libraries.
export CTS_BOUNDS = -max_skew $(CLOCK_SKEW_LIMIT) -max_slew $(CLOCK_SLEW_LIMIT) -max_sink_slew $(CLOCK_SLEW_LIMIT)
