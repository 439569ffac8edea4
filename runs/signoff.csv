name,figure,value
ldpc_tile,hold_slack_ns,0.010212
ldpc_tile,period_ns,0.6779
ldpc_tile,setup_slack_ns,-0.00566
