name,figure,value
zaurak_tpf,hold_slack_ns,0.001375
zaurak_tpf,period_ns,0.952
zaurak_tpf,setup_slack_ns,0.003967
