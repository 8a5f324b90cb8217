# port check of the aligner FIFO inverted, so every cycle that both writes and reads fails it
s/assert (write_pointer != read_pointer);/assert (write_pointer == read_pointer);/
