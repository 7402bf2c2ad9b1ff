# own checks on the final layouts
