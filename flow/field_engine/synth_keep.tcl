# Slang names each instance's module apart, so the rule words are found by prefix.
setattr -mod -set keep_hierarchy 1 rule_word*
