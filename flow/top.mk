# Top level flow
