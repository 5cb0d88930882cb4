# ECO settings of the layout at commit 443d61a

# These name clock tree buffers of that layout, whose partitions were placed on the budgets before the split of top
# route run 21. A new placement numbers its buffers anew, so they apply only there, and the build does not read this
# file. Give them to flow/eco.mk in a checkout of that commit.
ingress_ECO_CLOCK_BUFFERS = clock_gate_buffer9757 clock_gate_buffer9767 clock_gate_buffer9838 clock_gate_buffer9944
ingress_ECO_CLOCK_DELAY = clock_free_leaf10131 HB1xp67_ASAP7_75t_R

# The top's chain edit of that layout, whose ingress clock chain had more buffers: three LVT delay buffers taken out
# and three more made RVT (measured on top route run 21 with the ingress's fifth ECO)
top_ECO_CHAIN = u_ingress_clock_delay* 3 3 BUFx12_ASAP7_75t_R
