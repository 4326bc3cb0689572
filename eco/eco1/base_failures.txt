id_revision
masked_before_reset
masked_busy_write
masked_done_pending
masked_done_sets
masked_readback
masked_rejected_cleared
