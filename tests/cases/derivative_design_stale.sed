s/"\(period\|target\)_ns": 0\.714/"\1_ns": 0.769/
