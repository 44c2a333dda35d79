# fill has no function and no timing view
remove_fillers
