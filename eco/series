# Patches of release 1.3, applied in this order to a copy of the frozen RTL, testbenches and model
tests/assertions_reached.patch
tests/queued_frames.patch
tests/core_reset_settings.patch
tests/ledger_hold.patch
tests/write_arbiter.patch
tests/row_urgent.patch
fixes/ledger_hold.patch
