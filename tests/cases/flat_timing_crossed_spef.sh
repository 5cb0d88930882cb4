# Give the slices the ingress parasitics, as a stale or misnamed SPEF would
export FLAT_SLICE_SPEF=$FLAT_INGRESS_SPEF
