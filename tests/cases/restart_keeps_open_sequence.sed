# The restart word no longer cuts short a training sequence in progress
/^ *assign train_truncate *=/s/(word_restart || start)/start/
