# The earlier release writes the configuration word inverted into the constant memory.
s/^\( *assign memory_write_data = \)cfg_word;/\1~cfg_word;/
