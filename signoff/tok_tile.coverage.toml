# Coverage exclusions of tok_tile, each with the reason that the code cannot be reached
