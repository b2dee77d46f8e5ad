# Tie the scan input of u_rx_path.u_payload_queue.s3_data[8] low, cutting the chain that holds it
/\\u_rx_path\.u_payload_queue\.s3_data\[8\]\$_DFFE_PP_ /,/;/ s/\.SI([^)]*)/.SI(1'b0)/
