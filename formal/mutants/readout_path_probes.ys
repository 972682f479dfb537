# Connect the miter's probes to registers inside both copies
connect -nounset -set gold_fifo_write_pointer gold.u_async_fifo.write_pointer
connect -nounset -set gold_fifo_write_pointer_gray gold.u_async_fifo.write_pointer_gray
connect -nounset -set gold_fifo_clear_hold gold.u_async_fifo.clear_hold
connect -nounset -set gold_fifo_reader_stages gold.u_async_fifo.u_reader_sync.stage_q
connect -nounset -set gold_fifo_read_copy_stages gold.u_async_fifo.u_read_pointer_sync.stage_q
connect -nounset -set gold_fifo_last_stages gold.u_async_fifo.u_last_sync.stage_q
connect -nounset -set gold_fifo_last_toggle_seen gold.u_async_fifo.last_toggle_seen
connect -nounset -set gold_fifo_writer_stages gold.u_async_fifo.u_writer_sync.stage_q
connect -nounset -set gold_fifo_write_copy_stages gold.u_async_fifo.u_write_pointer_sync.stage_q
connect -nounset -set gold_fifo_read_pointer gold.u_async_fifo.read_pointer
connect -nounset -set gold_fifo_read_pointer_gray gold.u_async_fifo.read_pointer_gray
connect -nounset -set gold_fifo_rd_valid gold.u_async_fifo.rd_valid
connect -nounset -set gold_fifo_last_toggle gold.u_async_fifo.last_toggle
connect -nounset -set gold_fifo_rd_last gold.u_async_fifo.rd_last
connect -nounset -set gold_readout_header_q gold.u_readout.header_q
connect -nounset -set gold_readout_last_index_q gold.u_readout.last_index_q
connect -nounset -set gold_readout_busy gold.u_readout.busy
connect -nounset -set gold_readout_header_sent gold.u_readout.header_sent
connect -nounset -set gold_readout_sent_all gold.u_readout.sent_all
connect -nounset -set gold_readout_point gold.u_readout.point
connect -nounset -set gold_readout_p1_valid gold.u_readout.p1_valid
connect -nounset -set gold_readout_p1_header gold.u_readout.p1_header
connect -nounset -set gold_readout_p1_last gold.u_readout.p1_last
connect -nounset -set gold_readout_p2_valid gold.u_readout.p2_valid
connect -nounset -set gold_readout_p2_header gold.u_readout.p2_header
connect -nounset -set gold_readout_p2_last gold.u_readout.p2_last
connect -nounset -set gold_readout_gate_enable gold.u_readout.u_storage_gate.u_cell.enable_q
connect -nounset -set gold_storage_0 gold.u_async_fifo.storage[0]
connect -nounset -set gold_storage_1 gold.u_async_fifo.storage[1]
connect -nounset -set gold_storage_2 gold.u_async_fifo.storage[2]
connect -nounset -set gold_storage_3 gold.u_async_fifo.storage[3]
connect -nounset -set gold_storage_4 gold.u_async_fifo.storage[4]
connect -nounset -set gold_storage_5 gold.u_async_fifo.storage[5]
connect -nounset -set gold_storage_6 gold.u_async_fifo.storage[6]
connect -nounset -set gold_storage_7 gold.u_async_fifo.storage[7]
connect -nounset -set mutant_fifo_write_pointer mutant.u_async_fifo.write_pointer
connect -nounset -set mutant_fifo_write_pointer_gray mutant.u_async_fifo.write_pointer_gray
connect -nounset -set mutant_fifo_clear_hold mutant.u_async_fifo.clear_hold
connect -nounset -set mutant_fifo_reader_stages mutant.u_async_fifo.u_reader_sync.stage_q
connect -nounset -set mutant_fifo_read_copy_stages mutant.u_async_fifo.u_read_pointer_sync.stage_q
connect -nounset -set mutant_fifo_last_stages mutant.u_async_fifo.u_last_sync.stage_q
connect -nounset -set mutant_fifo_last_toggle_seen mutant.u_async_fifo.last_toggle_seen
connect -nounset -set mutant_fifo_writer_stages mutant.u_async_fifo.u_writer_sync.stage_q
connect -nounset -set mutant_fifo_write_copy_stages mutant.u_async_fifo.u_write_pointer_sync.stage_q
connect -nounset -set mutant_fifo_read_pointer mutant.u_async_fifo.read_pointer
connect -nounset -set mutant_fifo_read_pointer_gray mutant.u_async_fifo.read_pointer_gray
connect -nounset -set mutant_fifo_rd_valid mutant.u_async_fifo.rd_valid
connect -nounset -set mutant_fifo_last_toggle mutant.u_async_fifo.last_toggle
connect -nounset -set mutant_fifo_rd_last mutant.u_async_fifo.rd_last
connect -nounset -set mutant_readout_header_q mutant.u_readout.header_q
connect -nounset -set mutant_readout_last_index_q mutant.u_readout.last_index_q
connect -nounset -set mutant_readout_busy mutant.u_readout.busy
connect -nounset -set mutant_readout_header_sent mutant.u_readout.header_sent
connect -nounset -set mutant_readout_sent_all mutant.u_readout.sent_all
connect -nounset -set mutant_readout_point mutant.u_readout.point
connect -nounset -set mutant_readout_p1_valid mutant.u_readout.p1_valid
connect -nounset -set mutant_readout_p1_header mutant.u_readout.p1_header
connect -nounset -set mutant_readout_p1_last mutant.u_readout.p1_last
connect -nounset -set mutant_readout_p2_valid mutant.u_readout.p2_valid
connect -nounset -set mutant_readout_p2_header mutant.u_readout.p2_header
connect -nounset -set mutant_readout_p2_last mutant.u_readout.p2_last
connect -nounset -set mutant_readout_gate_enable mutant.u_readout.u_storage_gate.u_cell.enable_q
connect -nounset -set mutant_storage_0 mutant.u_async_fifo.storage[0]
connect -nounset -set mutant_storage_1 mutant.u_async_fifo.storage[1]
connect -nounset -set mutant_storage_2 mutant.u_async_fifo.storage[2]
connect -nounset -set mutant_storage_3 mutant.u_async_fifo.storage[3]
connect -nounset -set mutant_storage_4 mutant.u_async_fifo.storage[4]
connect -nounset -set mutant_storage_5 mutant.u_async_fifo.storage[5]
connect -nounset -set mutant_storage_6 mutant.u_async_fifo.storage[6]
connect -nounset -set mutant_storage_7 mutant.u_async_fifo.storage[7]
connect -nounset -set gold_queue_count gold.u_readout.queue_count
connect -nounset -set gold_queue_write gold.u_readout.queue_write
connect -nounset -set gold_queue_read gold.u_readout.queue_read
connect -nounset -set gold_queue_0 gold.u_readout.queue[0]
connect -nounset -set gold_queue_1 gold.u_readout.queue[1]
connect -nounset -set mutant_queue_count mutant.u_readout.queue_count
connect -nounset -set mutant_queue_write mutant.u_readout.queue_write
connect -nounset -set mutant_queue_read mutant.u_readout.queue_read
connect -nounset -set mutant_queue_0 mutant.u_readout.queue[0]
connect -nounset -set mutant_queue_1 mutant.u_readout.queue[1]
