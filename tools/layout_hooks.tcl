# Options of the layout tool's own, by step, for the stages after detailed placement

# The tree builder spends skew on data paths unless it is bounded, and it builds the latency set
# on the SRAM clock pins as skew only when asked to.
set tool_options {
    cts {-max_skew 0.15 -latency_as_skew}
}
