# repair on the global routes before the detailed route
export SKIP_INCREMENTAL_REPAIR = 0
