[WARNING STA-0366] port 'idx_valid' not found.
