s/^      enq_valid <= enqueue_message | enter_hold | close_open;/      enq_valid <= enqueue_message | enter_hold;/
