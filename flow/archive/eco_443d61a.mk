# Ingress ECO settings of the layout at commit 443d61a

# These name clock tree buffers of that layout, whose partitions were placed on the budgets before the split of top
# route run 21. A new placement numbers its buffers anew, so they apply only there, and the build does not read this
# file. Give them to flow/eco.mk in a checkout of that commit.
ingress_ECO_CLOCK_BUFFERS = clock_gate_buffer9757 clock_gate_buffer9767 clock_gate_buffer9838 clock_gate_buffer9944
ingress_ECO_CLOCK_DELAY = clock_free_leaf10131 HB1xp67_ASAP7_75t_R
