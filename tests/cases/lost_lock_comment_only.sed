# Not a fault: it changes only a comment of rtl/dfr_position.sv. Given as the case of
# misses-lost-lock-fails (MISSES_FAILS_CASES=comment_only:156), the check must report that the
# misses run did not reject it, and fail.
0,/^  \/\/ /s/^  \/\/ /  \/\/ (a comment changed for a failing case of the check) /
