# Coverage exclusions of tok_top, each with the reason that the code cannot be reached
