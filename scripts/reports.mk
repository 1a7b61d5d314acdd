# Reports from the final layouts
