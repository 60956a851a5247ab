# Thread count of the flow's sessions in CI
set flow_threads $::env(CI_FLOW_THREADS)
