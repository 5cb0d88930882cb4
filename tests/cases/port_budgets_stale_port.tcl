# Stale port in the slice's lane group

set slice_groups [dict get $budget_groups xbar_slice]
lset slice_groups 1 1 {land_flit* wake_hold}
dict set budget_groups xbar_slice $slice_groups
puts "port_budgets: edit renamed wake to wake_hold in the slice's lane group"
