# coupling between the levels
